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

The fourth pass (runs/12 to runs/14) changed placement, the clock tree and
the global route at the causes that runs/10 showed, and on the spaced data
macros of commit e65d474 its unbounded detailed route converged with no
violation after eight iterations (2 h 59 min on 13 threads, runs/14). That
route, finished without post-route fixes in a scratch folder, went through
every sign-off check except the function group (which CI runs on the same
RTL) and the project checks (runs/15, signoff 1.6d, `--only` runs):

- Passed: placement, grid, macros, size, structure, crossings, equiv, rtl,
  gatesim, corners, parasitics, power, ir. Routing and LVS failed only on
  their stale pending rows, so the route has no open, short or routing-rule
  break, and those rows are gone. So are the hold rows at SS and TT and the
  clock slew rows, whose items now pass (clock slew 52.4 ps against 60 ps).
  Sdc, constrained and exceptions pass in both modes.
- Open or failed: slack (setup at SS in `func` -84.9 ps on 549 endpoints,
  TNS -10.35 ns; one output at -4.6 ps; hold at FF -0.5 ps on 3 endpoints),
  electrical (1,432 pins over the 320 ps slew at SS, 10 at TT, 17 at FF),
  drc (72 markers in 83 of 414 windows, all on macro pins: 66 on unloaded
  24 nm pins of channel 1's narrow payload register file and 6 at three
  macros' lowest pin rows), and the project's loop skew check (85.7 ps
  against 20 ps).
- Not applicable: antenna (the kit has no antenna rules).

The post-route fix stage did not finish. Its repair reads -54.4 ps on 44
endpoints by the resizer's own count, but the incremental detailed route
first met 4 million violations after an in-session extraction and then
stopped twice on a scan-enable pin without access point (DRT-1231). The
route now runs in a session of its own and takes the wires off such a pin's
net before it runs again; it got past that pin and was stopped at 60% of
its first iteration to give the sign-off run its memory (runs/15).

The ECO revision was laid out on the same route: its patch closed (134
cells and one register, proved by ABC at all 97 endpoints) and the layout
passes the 400-cell budget with 137 cells added, none resized or moved
(runs/15). Its incremental route stopped on the same pin without access
point, got past it on the rerun, and had 2,355 violations after its first
iteration when this was written; its finish, views and sign-off are not
made.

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

Figures below come from the sign-off checks of runs/15 on the converged route
of runs/14 (the build of commit fec5011, no post-route fixes), unless the
row names another run. runs/10 is the last whole run, on
the build of commit 0ea6d59.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | `func` setup WNS -84.9 ps at SS (549 of 21,861 endpoints, TNS -10.35 ns), +60.8 ps at TT, +101.4 ps at FF; `shift` setup +964 ps at SS; one PHY output -4.6 ps; runs/10 read -162.6 ps and -57.25 ns | sign-off `slack`, runs/15 | open |
| One-cycle command-selection loop | worst path at SS `channel1.queue.entry_bank[15]` to `channel1.entry_access_ready[17]`, -84.9 ps; +9.6 ps after the tree and -18.0 ps at the global route (runs/14) | sign-off `slack`, runs/15; runs/14 | open |
| Hold 8 ps at SS and FF (uncertainty in the SDC) | met at SS and TT in both modes; -0.46 ps at FF on 3 endpoints into the tag memory's write data | sign-off `slack`, runs/15 | open |
| Clock skew on the loop, at most 20 ps (loop budget) | 85.7 ps adverse on the loop's paths of the route, 53.0 ps after its tree (runs/14); spread over all registers 118.9 ps, reported only; the sign-off reads 94.3 ps (`clock_skew_ns`) | `scripts/clock_tree_report.tcl` on the views' SS SPEF, runs/15 | open: queue entries clock up to 86 ps after the ready flags |
| Clock slew | 52.4 ps worst against 60 ps | sign-off `clocks`, runs/15 | met |
| Static IR drop at most 3% per rail | 2.91% (18.3 mV) worst rail, fed at the M9 pins | sign-off `ir`, runs/15 | met |
| Power on the sustained workload at SS | 63.7 mW, of it 51.0 mW in the macros at the specification's macro powers | sign-off `power`, runs/15 | reported |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | sign-off `bench`, runs/10; CI | met |
| Hit read to first command within 5 cycles | 5 cycles | sign-off `bench`, runs/10; CI | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | sign-off `bench`, runs/10; CI | met (rates stated in the specification) |
| Outline about 1.3:1 at 52% starting utilization | die 221.40 x 171.18 um (1.293), 52.4% at the start, 54.1% final | `make targets`, runs/10 | met |
| SLVT at most 32% of cells | 7.9% of 75,620 cells (runs/10); fourth pass 17.8% after the global route (runs/14) | `make targets`, `scripts/vt_share.tcl` | met |
| Signal routing on M1 to M7 | converged with no router violation after iteration 7 (runs/14); the sign-off's routing check finds no open, short or rule break | `make droute`, runs/14; sign-off `routing`, runs/15 | met |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 72,033 cells (63,744 logic, 10,246 flops) at depth 24 | sign-off `size`, runs/15 | open: 44% above the estimate, inside the 100,000 limit |
| Slew at most the Liberty's 320 ps | 1,432 pins over at SS, 10 at TT, 17 at FF | sign-off `electrical`, runs/15 | open: the fix stage's slew repair is not routed |
| Scan: full, 15 chains on `clk`, one on `pclk` | shift simulation through every chain passes on the final netlist | `make scan-sim`, runs/10 | met |
| No control output unknown after reset (four-state) | passes | `make xprop-sim` | met |
| Bench, coverage and mutants | 99.47% of lines, 98.86% of branches; mutants 93.3%, control mutants 95.0%; with the directed R13 case 99.47% and 99.15% (`signoff --only` at commit afe042a's bench) | sign-off; CI | met |
| Gate-level runs, equivalence, structure, crossings on the final netlist | pass | sign-off, runs/15 | met |
| DRC and LVS | 72 DRC markers in 83 of 414 windows, all on macro pins; LVS finds no short or open | sign-off `drc`, `lvs`, runs/15 | open: unloaded macro pins |

Closed so far: the specification, interface, review table (R1 to R17),
protocol models, reference model, full-size RTL, testbench, the flow to a
routed GDS and the hand-off views, the first whole sign-off run in both modes,
the project's own checks, the directed R13 case, a detailed route with no
violation that passes the sign-off's routing, LVS, logic, power, IR, clock
slew and constraint checks (runs/14, runs/15), the integration notes for both
revisions, and the ECO revision's function (specification section, RTL,
model and bench patches in `eco/`, 12 runs passing on the patched copy) with
a functional patch proved by ABC on the routed netlist and a layout within
the 400-cell budget (runs/15).
Open: setup timing (the command-selection loop and the `blocked` input above
all), clock skew on the loop, hold at FF by 0.5 ps, pin slew, DRC on
unloaded macro pins, the post-route fixes' route, a whole sign-off run of the
fixed route, the ECO revision's route, views and sign-off, and the release.

Known weaknesses:
- The sign-off figures of runs/15 come from `--only` runs on a database
  finished in a scratch folder from the route without post-route fixes, not
  from `make signoff`; the function group and the project's scan and X
  checks were not run on it.
- Setup on the route is -84.9 ps. Most misses are the loop's ready flags,
  whose launch registers under the queue's clock gates arrive up to 86 ps
  late, and the `blocked` input, whose select synthesis has merged into the
  eligibility logic (runs/13, runs/15).
- The incremental detailed route after the post-route fixes, and the ECO's,
  stop on `channel0.queue.entry_row[219]`'s scan enable pin without access
  point (DRT-1231), though neither change touches that net. The rerun with
  the net unrouted got past it, but no incremental route has ended yet
  (runs/15).
- The hand-off views' sessions read +70.5 ps setup and -32.0 ps hold at SS
  on the same route where the sign-off reads -84.9 ps and +4.5 ps. The
  difference is not traced, so the Liberty views' figures are not trusted.
- The ECO patch search runs its proofs with 5 s time-outs, so its result
  depends on the machine's load: two runs on the same netlists gave 127 and
  135 added cells (runs/15).
- The command-selection loop loses about 32 ps between the tree and the
  global route (runs/12).
- The clock gates' clock pins arrive 50 to 150 ps before the registers that
  drive their enables (runs/07).
- `flow/route_fix.tcl` has never run to its end. On the converged route its
  useful-skew step makes OpenSTA's worst-slack query read -1,151.4 ps while
  `report_checks` reads -86.5 ps (-84.9 ps before the step), which is not
  explained yet (runs/14); on the abutted macros'
  route the same step had improved TNS (runs/13).
- The hold figure of the ECO layout on global-route estimates is -33.2 ps
  before and after its repair, and the path was not examined (runs/15).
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
