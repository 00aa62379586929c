# Kauri-SCHED

Kauri-SCHED is a GDDR6 access scheduler for compressed memory. One instance
drives one 32-bit device as two 16-bit channels. Each channel takes one
128-byte read or write a cycle from the L2 crossbar, looks up the line's
compressed size (cleared, or one to four 32-byte bursts) in a 4-way metadata
cache, queues the request, and issues at most one command a cycle to the PHY
from a one-cycle command-selection loop. The block is one flat level in ASAP7
at 800 MHz with 12 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the signal wires of the fourth pass's detailed route on the spaced data macros
(runs/14), which converged with no violation: M2 blue, M3 red, M4 green, M5
amber, M6 purple and M7 teal, with the M8/M9 supply mesh left out. The
metadata macros fill the two north corners, the lookup logic and miss buffer
lie between them, and the two channels' queues, ready flags, bank state and
pick logic fill the south band above the PHY pins, with the APB registers and
parameter crossing at the east edge. `doc/layout.png` is written by
`scripts/route_image.py`.

## Status

The design is **not signed off**. The last whole `signoff run` (runs/10)
ended **SIGNOFF FAIL** on the build of commit 0ea6d59, the third pass, whose
detailed route was bounded at two iterations and left 32,218 violations in
the router's count.

The fourth pass (runs/12, runs/13) changes placement, the clock tree and the
global route at the causes that runs/10 showed. Its route on the abutted data
macros (runs/13) came down to four violations, one pin of each upper data
macro within the M4 wide-metal spacing of the macro below. Commit e65d474
leaves 0.48 um between the stacked macros, and commit fec5011 stops the clock
balance from loading one trunk buffer with several moved gates, which had
made the first tree on that floorplan 62 ps later at its latest register
(runs/14). On that floorplan the unbounded detailed route converged with no
violation after eight iterations (2 h 59 min on 13 threads, runs/14). The
post-route fixes, the views and a whole sign-off run of that route are still
to come.

Figures by stage, at SS in `func` (placement and tree on placement
parasitics, global route on its own):

| Stage | Third pass (runs/09, runs/11) | Fourth pass, abutted macros (runs/12, runs/13) | Fourth pass, spaced macros (runs/14) |
|---|---|---|---|
| detailed placement, WNS / loop | -7.2 ps / -3.3 ps | -0.5 ps (a port budget) / +54.4 ps | -1.1 ps / +58.0 ps |
| clock tree after repair, WNS / TNS / loop / hold | -41.2 ps / -8.5 ns / -31.9 ps / +4.1 ps | -44.1 ps / -2.5 ns / -0.9 ps / +4.8 ps | -48.9 ps / -2.1 ns / +9.6 ps / +5.0 ps |
| loop skew after the tree (`scripts/clock_tree_report.tcl`, limit 20 ps) | not measured | 70.7 ps | 53.0 ps |
| global route after repair, WNS / TNS / loop / hold | -113.4 ps / -62.5 ns / -75.1 ps / +4.9 ps | -62.9 ps / -5.9 ns / -33.3 ps / +5.0 ps | -43.0 ps / -3.6 ns / -18.0 ps / +5.0 ps |
| global route overflow, adjustment on M2 / M3 / M4 / above | none at 0.15 flat | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 |
| detailed route, violations after iterations 0 / 1 / 2 / 3 / 4 / last | 76,200 / 32,218 / 31,570 / stopped | 38,080 / 7,796 / 6,775 / 198 / 9 / 4 | 38,895 / 8,157 / 7,124 / 199 / 19 / 0 after iteration 7 |

The last whole run's checks, from `signoff/excerpt.md` (generated from its report):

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

Figures below come from the whole sign-off run of runs/10 on the build of
commit 0ea6d59, unless the row names another run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | `func` setup WNS -162.6 ps at SS (1,629 endpoints, TNS -57.25 ns), +48.7 ps at TT, +100.5 ps at FF; `shift` setup +1,007 ps at SS; fourth pass's converged route -84.9 ps at SS before its fixes, TNS -10.42 ns (`flow/route_fix.tcl`, runs/14) | sign-off, runs/10 | open |
| One-cycle command-selection loop | worst path at SS `channel0.queue.entry_bank[34]` to `channel0.entry_other_ready[18]`, -162.6 ps; fourth pass on spaced macros +9.6 ps after the tree and -18.0 ps at the global route and -84.9 ps on the extracted route before its fixes (runs/14); on abutted macros -93.8 ps on the route before its fixes (runs/13) | sign-off, runs/10; runs/13; runs/14 | open |
| Hold 8 ps at SS and FF (uncertainty in the SDC) | -17.6 ps at SS, -8.5 ps at FF in `func`, 8 endpoints on `scan_in[5]`; `shift` removal -32.7 ps on `presetn` | sign-off, runs/10 | open |
| Clock skew on the loop, at most 20 ps (loop budget) | 53.0 ps adverse on the loop's paths after the tree of the spaced macros (runs/14), 70.7 ps on the abutted macros' tree and 86.3 ps on their route (runs/13), all from `scripts/clock_tree_report.tcl`; spread over all registers 109.5 ps, reported only; runs/10's sign-off read 113.5 ps (`clock_skew_ns`) | `scripts/clock_tree_report.tcl`, runs/13, runs/14; sign-off, runs/10 | open: queue entries clock up to 50 ps after the ready flags |
| Clock slew | 160.5 ps at TT on 3,335 of 10,246 clock pins, limit 60 ps; the fourth pass sizes the gates to 60 ps at SS (runs/12) | sign-off `clocks`, runs/10 | open: gate-driven nets, fix not yet measured |
| Static IR drop at most 3% per rail | VDD 2.91% (18.4 mV), VSS 2.47% (15.5 mV), fed at the M9 pins | sign-off `ir` | met |
| Power on the sustained workload at SS | 62.4 mW, of it 51.0 mW in the macros at the specification's macro powers | sign-off `power` | reported |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | sign-off `bench` | met |
| Hit read to first command within 5 cycles | 5 cycles | sign-off `bench` | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | sign-off `bench` | met (rates stated in the specification) |
| Outline about 1.3:1 at 52% starting utilization | die 221.40 x 171.18 um (1.293), 52.4% at the start, 54.1% final | `make targets`, sign-off `placement` | met |
| SLVT at most 32% of cells | 7.9% of 75,620 cells; fourth pass 18.1% of 76,619 after the global route (`scripts/vt_share.tcl`, runs/12) | `make targets` | met |
| Signal routing on M1 to M7 | fourth pass on the spaced data macros: detailed route converged with no violation after iteration 7 (runs/14); runs/10's bounded route left 32,218 router violations | `make droute`, runs/14; runs/10 | open: post-route fixes and the sign-off's routing, DRC and LVS checks not yet run on it |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 72,033 cells (63,744 logic, 10,246 flops) at depth 24 | sign-off `size` | open: 44% above the estimate, inside the 100,000 limit |
| Scan: full, 15 chains on `clk`, one on `pclk` | shift simulation through every chain passes on the final netlist | `make scan-sim`, runs/10 | met |
| No control output unknown after reset (four-state) | passes | `make xprop-sim` | met |
| Bench, coverage and mutants | 99.47% of lines, 98.86% of branches; mutants 93.3%, control mutants 95.0%; with the directed R13 case 99.47% and 99.15% (`signoff --only` at commit afe042a's bench) | sign-off | met |
| Gate-level runs, equivalence, structure, crossings on the final netlist | pass | sign-off | met |
| DRC and LVS | 2,059 DRC markers in 83 of 414 windows; 1,146 shorts, no opens | sign-off `drc`, `lvs` | open: bounded route |

Closed so far: the specification, interface, review table (R1 to R17),
protocol models, reference model, full-size RTL, testbench, the flow to a
routed GDS and the hand-off views, the first whole sign-off run in both modes,
the project's own checks, the directed R13 case, a detailed route with no
violation (runs/14), and the ECO revision's function (specification section,
RTL, model and bench patches in `eco/`, 12 runs passing on the patched copy)
with a functional patch that ABC proves on a global-route netlist (runs/14).
Open: setup timing (the command-selection loop and the `blocked` input above
all), clock skew on the loop, the post-route fixes and a whole sign-off run of
the converged route, which is to measure the fourth pass's fixes for clock
slew, tie slew, shift removal and port hold, the ECO revision's layout and
sign-off, the hand-off views of both revisions and the release.

Known weaknesses:
- The converged route of runs/14 has not been through the post-route fixes,
  the views or the sign-off, so its DRC, LVS, timing and slew are not
  measured.
- Setup on the route is -93.8 ps before the post-route fixes. Most misses
  are the loop's ready flags, whose launch registers under the queue's clock
  gates arrive up to 86 ps late, and the `blocked` input, whose select
  synthesis has merged into the eligibility logic (runs/13).
- The layout ECO's functional patch does not close. With the ECO revision's
  terms now read from flops, ABC finds no difference left on channel 0,
  while channel 1's activate flags still differ, because the base netlist folds its window
  into per-bank gates (runs/14).
- The command-selection loop loses about 32 ps between the tree and the
  global route (runs/12).
- The clock gates' clock pins arrive 50 to 150 ps before the registers that
  drive their enables (runs/07).
- `flow/route_fix.tcl` has never run to its end. On the converged route its
  useful-skew step makes OpenSTA's worst-slack query read -1,151.4 ps while
  `report_checks` reads -86.5 ps (-84.9 ps before the step), which is not
  explained yet (runs/14); on the abutted macros'
  route the same step had improved TNS (runs/13).
- Mutant survivors: a stuck-at-0 on a high tag bit (tag bits that
  ``A[33:29]`` feed are always zero under the port rule, so no legal run can
  set it), a stuck reset in the queue-empty logic (the synchronizer always
  gives a second reset edge that recomputes it), and ``data_enable`` stuck at
  1, proved equivalent at the lookup's outputs by `make prove` (sby,
  k-induction) while the sign-off's own proof does not finish.
- The R13 case reaches the meeting at M3 at one of its 11 release distances
  only, so a timing change can move it out of the sweep; the run then fails.
- Cell count is 45% above the planned estimate. Most of it is the two
  channels' eligibility logic, which computes each entry's next flags both
  with and without the cycle's issue to keep the loop to one cycle.

## Continuous integration

`.ci/run` calls `make ci`, which runs `signoff run --only
lock,design,bench,coverage,mutants` on two cores and, side by side with it on
two more, the flow through global placement with the floorplan and scan
check, then `signoff --early` on the placed database on all four. Coverage is
part of CI from the RTL freeze on. On a clean clone of commit 07d13ef, with
an empty `HOME` and the fourth pass's placement, `.ci/run` took 1,855 s on
this machine while a 12-thread flow ran beside it (runs/13): the function
part 924 s, the flow through placement 1,627 s and the early check 226 s.
That is over the 20-minute aim, and the flow part holds it there. The whole
test used 86 core-minutes (78 user, 8 system), where four cores give 80 in
20 minutes, and global placement's first timing repair keeps fewer than two
cores busy for most of its run, so the parts cannot be packed tighter.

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
| `eco/` | the ECO revision as patches to the RTL, model, bench and run list, with the make fragment that applies them |
| `formal/` | the equivalence proof of a mutant that no run can tell apart |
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
| `make cts groute droute fix finish` | clock tree (with shift-mode hold), global route, detailed route, timing fixes on the extracted route, fill and the final database, DEF, netlist and SDC |
| `make gds views` | hand-off views: GDS, and for each corner (SS, FF, TT) Liberty and SPEF, with the LEF abstract |
| `make own-checks` | the project's own checks: scan shift through every chain, four-state RTL run, clock tree report, outline, utilization, Vt share and routing layers |
| `make signoff` | rebuilds to GDS and the views, then runs the whole `signoff run` and the own checks; outside CI, hours. With `DROUTE_END_ITERATION=1`, as in runs/10, the detailed route stops after two iterations and passes its violations on |
| `make eco-sources` | copies the base sources to `build/eco/src` and applies the ECO revision's patches in `eco/` |
| `make eco-synth` | synthesizes the patched copy, as the base revision and as a generic netlist for the layout patch |
| `make eco-layout` | the layout ECO on the base final database (`ECO_BASE_DB` names another): functional patch with its proofs, placement in a region around the change, new registers on existing clock leaves and scan chains, repair of the patch, incremental global route, then the count of cells added, resized and moved against 400. Its patch does not yet close (runs/13) |
| `make eco-droute eco-finish eco-gds` | detailed route, fill and final database, and GDS of the ECO revision (not yet run); `make eco-budget eco-timing eco-scan-sim` check its cell count, SS setup timing against the base, and scan shift |
| `make prove` | the equivalence proof of the `data_enable` mutant (sby, outside CI) |
| `make model` | the Murphi protocol models (outside CI, about seven minutes) |
| `make clean` | removes `build/flow` |

`build/` holds every result and is never committed.
