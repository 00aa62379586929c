# Kauri-SCHED

Kauri-SCHED is a GDDR6 access scheduler for compressed memory. One instance
drives one 32-bit device as two 16-bit channels. Each channel takes one
128-byte read or write a cycle from the L2 crossbar, looks up the line's
compressed size (cleared, or one to four 32-byte bursts) in a 4-way metadata
cache, queues the request, and issues at most one command a cycle to the PHY
from a one-cycle command-selection loop. The block is one flat level in ASAP7
at 800 MHz with 12 SRAM macros.

![Placed layout](doc/layout.png)

The picture shows the placed design of commit a9c1a09 (runs/09): the
metadata macros in the two north corners, the lookup logic (blue) and miss
buffer (cyan) between them, and in the south band above the PHY pins the
two channels' queue fields (orange), ready flags and bank state (red) and the
flattened pick and eligibility logic (grey), with the APB registers and
parameter crossing (yellow) at the east edge. It is the placement, not a routed
layout, because no detailed route has finished.

## Status

The design is **not signed off**. No whole `signoff run` has been made,
because there is no routed database yet. The first pass (commit d3bb71f)
reached global route with no overflow (runs/08). Its detailed route ended its
first iteration with 84,462 violations after 1 hour 45 minutes and was stopped
in the second (runs/09): the lookup logic between the metadata macros had
grown from about 57% to up to 98% of its area through the clock tree, scan
hold buffers and repair. The second pass (commit a9c1a09: scan chains ordered
by clock gate, and the replacement row read through a registered one-hot set
select) reached global route at WNS -53.9 ps, but the lookup region was still
at up to 96%, because the tree builder gave each seven-flop clock gate three
BUFx12f. The third pass (the clock tree of commit a4b76b3, which leaves
gated nets of 16 flops or fewer to their gate) brought the densest bin to 68%,
and its detailed route reached half of the first iteration in 14 minutes on 15
threads, against 28 on 12 in the first pass. Its timing at global route is
worse (WNS -113.4 ps, TNS -62.5 ns), and register skew grew to 154 ps. Its detailed route was started and stopped at the end of
the session (runs/09). The design is one flat level, so the sign-off timing
run is also the flat timing, and no second timer is used.

RTL freeze was declared at commit d3bb71f. One RTL change has been made since,
with its reason from a report: the write-back enable's -112.5 ps in the
global-route endpoint report of runs/08 called for the one-hot set select
(runs/09). It passed the bench with unchanged figures, coverage and mutants.

Figures below come from commit d3bb71f and the runs named beside them, unless
the row names commit a9c1a09 (the second pass) or the third pass.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | WNS -53.9 ps, TNS -13.9 ns in `func` on global-route parasitics at commit a9c1a09; -113.4 ps, -62.5 ns with the third pass's clock tree; -112.5 ps, -28.3 ns at d3bb71f | global route, [runs/09](runs/09_detailed_route_density.rst), [runs/08](runs/08_first_full_pass.rst) | open: the command-selection loop and channel 1's queue burst fields |
| One-cycle command-selection loop | worst loop slack -43.2 ps after global route at a9c1a09 (-75.1 ps in the third pass, -83.1 ps at d3bb71f), -30.2 ps after the tree, -3.3 ps placed | runs/09, runs/08, [runs/loop_slack](runs/loop_slack.rst) | open |
| Hold 8 ps at SS and FF | -4.9 ps after global route at a9c1a09, +4.9 ps in the third pass, +5.0 ps at d3bb71f; repair margin 5 ps | runs/09, runs/08 | open: no extracted figure yet |
| Clock skew | 117.1 ps at the registers, insertion 273 to 430 ps at SS, at a9c1a09; 154.1 ps in the third pass; 119.4 ps at d3bb71f | `scripts/clock_tree_report.tcl` on the tree, runs/09, runs/08 | open: the loop budget allows 20 ps |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | `signoff --only bench`, `test=workload` | met |
| Hit read to first command within 5 cycles | 5 cycles | `signoff --only bench`, `test=latency,write_rate` | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | `test=latency,write_rate` | met (rates stated in the specification) |
| Outline about 1.3:1 at 52% starting utilization | 215.68 x 165.78 um (1.301), 53.3% placed | `make check` on the placed database | met |
| SLVT at most 32% of cells | 3.2% placed | `scripts/vt_share.tcl` | met at placement |
| Signal routing on M1 to M7 | flow routes M2 to M7; global route with no overflow; detailed route stopped with 84,462 violations after its first pass | `make check`, runs/08, runs/09 | open: no routed database |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 72,054 cells (63,765 logic, 10,246 flops) at depth 24 at this commit; 72,330 at d3bb71f | synthesis, runs/09 | open: 44% above the estimate, inside the 100,000 limit |
| Static IR drop at most 3% per rail | not measured | none | open: needs the routed database |
| Scan: full, 15 chains on `clk`, one on `pclk` | chains of 631 to 636 flops and 195; shift simulation passes on the placed netlist | `scripts/scan_shift_sim.py` | met at placement |
| No control output unknown after reset (four-state) | passes | `scripts/xprop_sim.py` | met |
| Bench, coverage and mutants | 12 runs pass; 99.5% of lines and 98.9% of branches; mutants 93.3%, control mutants 95.0% (d3bb71f). On this commit's RTL: bench, coverage and mutants pass with the same survivors | `signoff --only design,bench,coverage,mutants` | met |
| Gate-level runs, equivalence, structure, crossings on the clock-tree netlist | pass | `signoff --only gatesim,equiv,rtl,structure,crossings,size` on 7_cts.odb, runs/08 | met on that netlist; the final netlist is not built |
| Constraints in both modes | lock, sdc, constrained, exceptions pass | `signoff --early` on the placed database | met |

Closed so far: the specification, interface, review table (R1 to R17),
protocol models, reference model, full-size RTL, testbench, the flow through
global route, the finishing, GDS and view stages (run on an unrouted database
only), and the project's own checks. Open: a detailed route that finishes,
the routed GDS, the whole sign-off run (timing with extracted parasitics in
both modes, power, IR drop, DRC, LVS, gate-level simulation and equivalence on
the final netlist), the hand-off views of a routed layout and the ECO revision.

Known weaknesses:
- The clock gates' clock pins arrive 50 to 150 ps before the registers that
  drive their enables (runs/07), which the write-back gate still misses by.
- Global routing after the tree overflowed in the south-east corner, where
  channel 1's queue meets the PHY and APB pins, until the layer adjustment
  came down to 0.15 (runs/08).
- Detailed routing of the first pass did not converge in the time given
  (runs/09). Its slowest rows were the lookup logic between the metadata
  macros, packed to up to 98% after the tree and repair.
- With the one-hot set select, the lookup macros' address pins have about
  61 ps less slack at synthesis, and about 200 lookup endpoints of channel 1
  lie within 20 ps of failing after placement with ideal clocks (runs/09).
- The SRAMs' 24 nm pins broke M4.W.5 and M4.S.2 in the GDS of the unrouted
  database (runs/09). Whether routed and unconnected pins do too is not known
  yet.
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
last landing's CI took 1,904 s (about 32 minutes) with the two parts one after
the other, over the 20-minute aim. For this commit the function part passed
on a scratch copy of the RTL (`--only design,bench` and `--only
coverage,mutants`), and the flow part ran as the start of the second pass
(runs/09). The README's test command was not run as a whole on a clean clone
for this commit.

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
| `scripts/` | the project's own checks (floorplan and scan targets, Vt share, scan shift simulation, four-state simulation, clock tree, targets), the GDS stream and a placement density map |
| `signoff/` | sign-off configuration and the locked limits |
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
| `make signoff` | rebuilds to GDS and the views, then runs the whole `signoff run` and the own checks; outside CI, hours |
| `make model` | the Murphi protocol models (outside CI, about seven minutes) |
| `make clean` | removes `build/flow` |

`build/` holds every result and is never committed.
