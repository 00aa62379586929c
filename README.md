# Kauri-SCHED

Kauri-SCHED is a GDDR6 access scheduler for compressed memory. One instance
drives one 32-bit device as two 16-bit channels. Each channel takes one
128-byte read or write a cycle from the L2 crossbar, looks up the line's
compressed size (cleared, or one to four 32-byte bursts) in a 4-way metadata
cache, queues the request, and issues at most one command a cycle to the PHY
from a one-cycle command-selection loop. The block is one flat level in ASAP7
at 800 MHz with 12 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the signal wires of the third pass's GDS, routed with two
router iterations (runs/10): M2 blue, M3 red, M4 green, M5 amber, M6 purple
and M7 teal, with the M8/M9 supply mesh left out. The metadata macros fill the
two north corners, the lookup logic and miss buffer lie between them, and the
two channels' queues, ready flags, bank state and pick logic fill the south
band above the PHY pins, with the APB registers and parameter crossing at the
east edge. `doc/layout.png` is written by `scripts/route_image.py`.

## Status

The design is **not signed off**. The first whole `signoff run` (runs/10)
ended **SIGNOFF FAIL**. It ran on the build of commit 0ea6d59: the RTL of
commit a9c1a09, the third pass's clock tree (commit a4b76b3), and a detailed
route bounded at two iterations, because the unbounded route stopped clearing
violations after its second iteration (about an hour an iteration on 15
threads). The route left 32,218 violations in the router's count, which the
sign-off's LVS (1,146 shorts) and DRC see. The design is one flat level, so
the sign-off timing run is also the flat timing, and no second timer is used.

The whole run's checks, from `signoff/excerpt.md` (generated from its report):

- Passed (22): lock, design, bench, coverage, mutants, gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, power, ir, corners,
  parasitics, sdc, constrained, exceptions, goals.
- Failed (6): slack (setup at SS in `func`, hold at every corner by up to
  18 ps on `scan_in[5]`, removal in `shift` on `presetn`), clocks (clock slew
  160 ps at TT against 60 on the registers that a clock gate drives alone),
  electrical (slew on the reset synchronizers' set pins, 1.44 ns), routing,
  drc and lvs (the bounded route's violations: 5,570 shorts in the routing
  check, 1,146 in LVS, 2,059 DRC markers in 83 of 414 windows).
- Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
  levels, faults, record (21 figures written to `runs/signoff.csv`).

The balancing step of runs/11 (commit 6370a94) is the next pass's clock tree.
It is judged after the tree's repair only: WNS -41.2 ps, TNS -8.5 ns, loop
-31.9 ps, against -52.9 ps, -18.9 ns and -43.7 ps for the tree that the
routed figures above come from.

RTL freeze was declared at commit d3bb71f. One RTL change has been made since,
with its reason from a report: the write-back enable's -112.5 ps in the
global-route endpoint report of runs/08 called for the one-hot set select
(runs/09). It passed the bench with unchanged figures, coverage and mutants.

Figures below come from the whole sign-off run of runs/10 on the build of
commit 0ea6d59, unless the row names another run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | `func` setup WNS -162.6 ps at SS (1,629 endpoints, TNS -57.25 ns), +48.7 ps at TT, +100.5 ps at FF; `shift` setup +1,007 ps at SS | sign-off, runs/10 | open |
| One-cycle command-selection loop | worst path at SS `channel0.queue.entry_bank[34]` to `channel0.entry_other_ready[18]`, -162.6 ps; -31.9 ps after the balanced tree's repair (runs/11) | sign-off, runs/10 | open |
| Hold 8 ps at SS and FF (uncertainty in the SDC) | -17.6 ps at SS, -8.5 ps at FF in `func`, 8 endpoints on `scan_in[5]`; `shift` removal -32.7 ps on `presetn` | sign-off, runs/10 | open |
| Clock skew | 113.5 ps (sign-off `clock_skew_ns`), 154.1 ps at the registers by `scripts/clock_tree_report.tcl`; register arrivals 321 to 378 ps after the balance of runs/11 | sign-off, runs/10, runs/11 | open: the loop budget allows 20 ps |
| Clock slew | 160.5 ps at TT on 3,335 of 10,246 clock pins, limit 60 ps | sign-off `clocks` | open: gate-driven nets |
| Static IR drop at most 3% per rail | VDD 2.91% (18.4 mV), VSS 2.47% (15.5 mV), fed at the M9 pins | sign-off `ir` | met |
| Power on the sustained workload at SS | 62.4 mW, of it 51.0 mW in the macros at the specification's macro powers | sign-off `power` | reported |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | sign-off `bench` | met |
| Hit read to first command within 5 cycles | 5 cycles | sign-off `bench` | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | sign-off `bench` | met (rates stated in the specification) |
| Outline about 1.3:1 at 52% starting utilization | die 221.40 x 171.18 um (1.293), 52.4% at the start, 54.1% final | `make targets`, sign-off `placement` | met |
| SLVT at most 32% of cells | 7.9% of 75,620 cells | `make targets` | met |
| Signal routing on M1 to M7 | 76,508 routed nets, none above M7; bounded route with 32,218 router violations left | `make targets`, runs/10 | open: no clean route |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 72,033 cells (63,744 logic, 10,246 flops) at depth 24 | sign-off `size` | open: 44% above the estimate, inside the 100,000 limit |
| Scan: full, 15 chains on `clk`, one on `pclk` | shift simulation through every chain passes on the final netlist | `make scan-sim`, runs/10 | met |
| No control output unknown after reset (four-state) | passes | `make xprop-sim` | met |
| Bench, coverage and mutants | 99.47% of lines, 98.86% of branches; mutants 93.3%, control mutants 95.0% | sign-off | met |
| Gate-level runs, equivalence, structure, crossings on the final netlist | pass | sign-off | met |
| DRC and LVS | 2,059 DRC markers in 83 of 414 windows; 1,146 shorts, no opens | sign-off `drc`, `lvs` | open: bounded route |

Closed so far: the specification, interface, review table (R1 to R17),
protocol models, reference model, full-size RTL, testbench, the flow to a
routed GDS and the hand-off views, the first whole sign-off run in both modes,
and the project's own checks. Open: a detailed route that converges, setup
timing (the command-selection loop above all), clock skew, the reset and scan
port paths that miss hold and removal, the reset net's slew, and the ECO
revision.

Known weaknesses:
- The detailed route does not converge: its second and third iterations
  left 32,218 and 31,570 violations, mostly end-of-line keep-outs and shorts
  on M2 to M4 (runs/10). Neither the global route's 0.15 layer adjustment nor
  the lookup region's density has been tried as the cause.
- The clock gates' clock pins arrive 50 to 150 ps before the registers that
  drive their enables (runs/07).
- Global routing after the tree overflowed in the south-east corner, where
  channel 1's queue meets the PHY and APB pins, until the layer adjustment
  came down to 0.15 (runs/08).
- The tree and global-route stages read the SDC before any parasitics, so
  their port budgets counted from a register 49 ps after the mean arrival
  (runs/11). The sign-off reads it on the extracted wiring; the flow's fix is
  in commit 6370a94.
- `scripts/clock_tree_report.tcl` reads the final database without its
  routed parasitics, so its skew is the tree stage's estimate.
- Mutant survivors: a stuck-at-0 on a high tag bit (tag bits that
  ``A[33:29]`` feed are always zero under the port rule), a stuck reset in
  the queue-empty logic, and ``data_enable`` stuck at 1, which is believed
  equivalent.
- The replay-order run never reaches the window in which a new lookup meets
  a line's replay at M3, so a change that let such a lookup pass the replay
  would not be caught by that run.
- Cell count is 45% above the planned estimate. Most of it is the two
  channels' eligibility logic, which computes each entry's next flags both
  with and without the cycle's issue to keep the loop to one cycle.

## Continuous integration

`.ci/run` calls `make ci`, which runs `signoff run --only
lock,design,bench,coverage,mutants` and, side by side with it, the flow
through global placement, the floorplan and scan check and `signoff --early`
on the placed database. Coverage is part of CI from the RTL freeze on. The
last landing's CI, the first with the two parts side by side, took 1,414 s
(about 24 minutes), over the 20-minute aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | cycle-exact reference model used by the testbench |
| `tb/` | self-checking testbench (12 runs) |
| `protocol/` | Murphi models of the metadata protocol and pipeline |
| `sim/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Tcl flow over Yosys and OpenROAD, one file per stage |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt share, scan shift simulation, four-state simulation, clock tree, targets), the GDS stream, a placement density map, the routing picture and the sign-off excerpt |
| `signoff/` | sign-off configuration, the locked limits, the pending list and the excerpt of the last whole run (`excerpt.md`) |
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `runs/` | table of flow runs and records of the runs that decided something |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts where it
is installed, and `signoff`, the sign-off command. Only `SIGNOFF PASS` from
`signoff` counts as signed off. `rumur` (Debian package) is needed for
`make model` only.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks, the flow through global placement, the early sign-off check on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan replacement, global and detailed placement |
| `make cts groute droute finish` | clock tree, global route, detailed route, fill and the final database, DEF, netlist and SDC |
| `make gds views` | hand-off views: GDS, and for each corner (SS, FF, TT) Liberty and SPEF, with the LEF abstract |
| `make own-checks` | the project's own checks: scan shift through every chain, four-state RTL run, clock tree report, outline, utilization, Vt share and routing layers |
| `make signoff` | rebuilds to GDS and the views, then runs the whole `signoff run` and the own checks; outside CI, hours. With `DROUTE_END_ITERATION=1`, as in runs/10, the detailed route stops after two iterations and passes its violations on |
| `make model` | the Murphi protocol models (outside CI, about seven minutes) |
| `make clean` | removes `build/flow` |

`build/` holds every result and is never committed.
