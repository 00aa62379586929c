# Kauri-SCHED

Kauri-SCHED is a GDDR6 access scheduler for compressed memory. One instance
drives one 32-bit device as two 16-bit channels. Each channel takes one
128-byte read or write a cycle from the L2 crossbar, looks up the line's
compressed size (cleared, or one to four 32-byte bursts) in a 4-way metadata
cache, queues the request, and issues at most one command a cycle to the PHY
from a one-cycle command-selection loop. The block is one flat level in ASAP7
at 800 MHz with 12 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the signal wires of the final route of runs/17: the
clean rebuild's converged detailed route with its threshold-voltage fixes and
the stubs on unloaded macro pins, streamed from the GDS of commit 5a558fb's
build. M2 blue, M3 red, M4 green, M5 amber, M6 purple and M7 teal; the M8/M9
supply mesh is left out. The metadata macros fill the two north corners, the
lookup logic and miss buffer lie between them, and the two channels' queues,
ready flags, bank state and pick logic fill the south band above the PHY
pins, with the APB registers and parameter crossing at the east edge.
`doc/layout.png` is written by `scripts/route_image.py`.

## Status

The design is **not signed off**. The last whole `signoff run` (runs/17)
ran on a rebuild of the base revision from an empty build folder at commit
5a558fb, and ended **SIGNOFF FAIL**: 25 checks passed; electrical failed
only because four pending rows (slew at TT and FF) had nothing left to
excuse and were then removed; slack and drc are open (every failing item
stands in `signoff/pending`). `signoff/excerpt.md` is generated from its
report.

- Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, power (63.8 mW),
  ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals.
  Hold is met at every corner in both modes (worst +0.03 ps at FF).
- slack: setup at SS in `func` -67.3 ps on 326 of 21,861 endpoints, TNS
  -6.12 ns, all in or next to the command-selection loop; one PHY output
  (`phy1_cmd_valid`, behind the reset gating) -7.4 ps.
- electrical: 36 pins over the 320 ps slew at SS (396 in runs/16); none at
  TT or FF.
- drc: 6 `M4.S.2` markers in the sampled windows, inside the kit's
  fakeram abstracts (a read-data pin 24 nm from a supply strip on its row;
  the top cannot mend it).
- The project's own checks on the same build (`make own-checks`): scan
  shift through all 16 chains, the four-state run and the targets pass; the
  loop skew check fails, 45.8 ps against the 20 ps loop budget.

What changed in this run: the repair after global route keeps a 15% slew
margin and repairs the scan-enable nets on the route's parasitics, which
took the routed slew misses from 1,439 to 177 pins before the flavour fixes
and from 410 to 36 after them. The route converged after six iterations in
1 h 54 min. Setup is 1.7 ps worse than on the route of runs/14.

The ECO revision was laid out on this build: its patch closed (123 cells
added with one register, 9 removed, ABC proved all 97 endpoints) within the
400-cell budget. Its detailed route now holds the base's wires and routes
only the patch's nets (`flow/eco_route.tcl`), which took the first
iteration from about 45 minutes and 35 GB to 7 minutes and 15 GB. The route
did not converge: 986 violations after the first iteration and 37 after the
thirteenth, all of them shorts on M2 in the patch's region, whose cause was not
traced further. A second route that also released the 35 held nets named in
those markers (`RELEASE`) read 19 after its sixth iteration, against 59 for
the first, and was still running when these results landed. The ECO revision's
finish, views and sign-off, and the release, remain open (runs/17).

Figures by stage, at SS in `func` (placement and tree on placement
parasitics, global route on its own, the route on its extraction):

| Stage | Third pass (runs/09, runs/11) | Fourth pass, abutted macros (runs/12, runs/13) | Fourth pass, spaced macros (runs/14 to runs/16) | Clean rebuild, slew margin (runs/17) |
|---|---|---|---|---|
| detailed placement, WNS / loop | -7.2 ps / -3.3 ps | -0.5 ps (a port budget) / +54.4 ps | -1.1 ps / +58.0 ps | -1.1 ps / +58.0 ps |
| clock tree after repair, WNS / TNS / loop / hold | -41.2 ps / -8.5 ns / -31.9 ps / +4.1 ps | -44.1 ps / -2.5 ns / -0.9 ps / +4.8 ps | -48.9 ps / -2.1 ns / +9.6 ps / +5.0 ps | -48.9 ps / -2.1 ns / +9.6 ps / +5.0 ps |
| loop skew after the tree (`scripts/clock_tree_report.tcl`, limit 20 ps) | not measured | 70.7 ps | 53.0 ps | not measured; 45.8 ps on the final route |
| global route after repair, WNS / TNS / loop / hold | -113.4 ps / -62.5 ns / -75.1 ps / +4.9 ps | -62.9 ps / -5.9 ns / -33.3 ps / +5.0 ps | -43.0 ps / -3.6 ns / -18.0 ps / +5.0 ps | -46.3 ps / -3.3 ns / -21.7 ps / +5.0 ps |
| global route overflow, adjustment on M2 / M3 / M4 / above | none at 0.15 flat | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 |
| detailed route, violations after iterations 0 / 1 / 2 / 3 / 4 / last | 76,200 / 32,218 / 31,570 / stopped | 38,080 / 7,796 / 6,775 / 198 / 9 / 4 | 38,895 / 8,157 / 7,124 / 199 / 19 / 0 after iteration 7 | 38,985 / 8,432 / 6,921 / 292 / 8 / 0 after iteration 5 |
| routed, before / after the flavour fixes: WNS / TNS / hold / pins over slew at SS | | | -84.9 ps / -10.35 ns / -0.46 ps / 1,432 (runs/15); -65.6 ps / -5.17 ns / +0.3 ps / 396 (runs/16) | -71.5 ps / -9.58 ns / -1.3 ps / 177; -67.3 ps / -6.14 ns / 0.0 ps / 36 |

Figures below come from the whole sign-off run of runs/17 on the clean
rebuild at commit 5a558fb unless the row names another run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | `func` setup WNS -67.3 ps at SS (326 of 21,861 endpoints, TNS -6.12 ns); `shift` setup met; one PHY output -7.4 ps; runs/16 read -65.6 ps on the route of runs/14, runs/10 -162.6 ps | sign-off `slack`, runs/17 | open |
| One-cycle command-selection loop | worst path at SS `channel0.queue.entry_bank[43]` to `channel0.entry_activate_ready[5]`, -67.3 ps; +9.6 ps after the tree and -21.7 ps at the global route | sign-off `slack`, runs/17 | open |
| Hold 8 ps at SS and FF (uncertainty in the SDC) | met at every corner in both modes, worst +0.03 ps at FF | sign-off `slack`, runs/17 | met |
| Clock skew on the loop, at most 20 ps (loop budget) | 45.8 ps adverse on the loop's paths of the fixed route; spread over all registers 118.6 ps, reported only | `make own-checks` (`scripts/clock_tree_report.tcl` on the views' SS SPEF), runs/17 | open: queue entries clock after the ready flags |
| Clock slew | met | sign-off `clocks`, runs/17 | met |
| Static IR drop at most 3% per rail | met, 2.91% on VDD and 2.46% on VSS | sign-off `ir`, runs/17 | met |
| Power on the sustained workload at SS | 63.8 mW, of it 51.0 mW in the macros at the specification's macro powers | sign-off `power`, runs/17 | reported |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | sign-off `bench`, runs/17; CI | met |
| Hit read to first command within 5 cycles | 5 cycles | sign-off `bench`, runs/17; CI | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | sign-off `bench`, runs/17; CI | met (rates stated in the specification) |
| Outline about 1.3:1 at 52% starting utilization | die 221.40 x 171.18 um (1.293), 37,899 um2 against the lock's 38,300; 52.4% at the start | sign-off `goals`; `make targets`, runs/17 | met |
| SLVT at most 32% of cells | 19.0% of 76,967 cells after the flavour fixes | `make targets` (`scripts/vt_share.tcl`), runs/17 | met |
| Signal routing on M1 to M7 | converged with no router violation after six iterations; the sign-off's routing check passes | sign-off `routing`, runs/17 | met |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 72,033 cells at synthesis at depth 24 | sign-off `size`, runs/17 | open: 44% above the estimate, inside the 100,000 limit |
| Slew at most the Liberty's 320 ps | 36 pins over at SS, none at TT or FF (396, 7 and 14 in runs/16) | sign-off `electrical`, runs/17 | open: the drivers left are flops, clock cells or SLVT already |
| Scan: full, 15 chains on `clk`, one on `pclk` | shift simulation through every chain passes on the final netlist | `make own-checks`, runs/17 | met |
| No control output unknown after reset (four-state) | passes | `make own-checks`, runs/17 | met |
| Bench, coverage and mutants | pass | sign-off, runs/17; CI | met |
| Gate-level runs, equivalence, structure, crossings on the final netlist | pass | sign-off, runs/17 | met |
| DRC and LVS | LVS passes; DRC 6 markers inside the kit's macro abstracts | sign-off `drc`, `lvs`, runs/17 | open: kit abstracts |

Closed so far: the specification, interface, review table (R1 to R17),
protocol models, reference model, full-size RTL, testbench, the flow to a
routed GDS and the hand-off views of the base revision, a rebuild of the
base from an empty build folder with a whole sign-off run (runs/17), the
project's own checks, a detailed route with no router violation and a
passing routing check, hold at every corner, LVS, clock slew, power, IR and
constraints, the integration notes for both revisions, and the ECO
revision's function (specification section, RTL, model and bench patches in
`eco/`, 12 runs passing on the patched copy) with a functional patch proved
by ABC and a layout within the 400-cell budget (runs/17).
Open: setup timing (the command-selection loop above all, -67.3 ps), the
loop skew, 36 pins over the slew limit at SS, one PHY output (-7.4 ps), the
kit abstracts' DRC markers, the ECO revision's route (37 shorts left), views
and sign-off, a whole `make signoff` of both revisions in one run, and the
release.

Known weaknesses:
- The base figures come from one rebuild from an empty build folder at
  commit 5a558fb, run as the make targets of each stage in turn rather than
  as one `make signoff`, and the ECO revision's part of `make signoff` has
  not run to an end (runs/17).
- Setup on the route is -67.3 ps after the flavour fixes. The failing paths
  now run through SLVT cells, flops and clock cells. The loop's launch
  registers under the queue's clock gates clock late, and a trial found no
  clock gate whose registers capture with the 25 ps of slack that moving
  its branch earlier would cost (runs/16). The loop's bank fields sit on
  per-entry field clock gates (`request_queue.sv`), which is where the
  45.8 ps of adverse skew comes from; moving them to the free clock is an
  RTL change that has not been made (runs/15, runs/17).
- OpenSTA's worst-slack query disagrees with `report_checks` after cells
  are replaced in a session (-360.1 against -65.6 ps in the fix stage,
  -1,151.4 against -86.5 ps in runs/14); the fix stage takes its figures
  from the path search, and the cause is not traced.
- Three unloaded macro pins keep no stub for want of room, so the deck's
  `M4.W.5` can mark them where a sampled window covers them (runs/16).
- The ECO patch search runs its proofs with 5 s time-outs, so its result
  depends on the machine's load: runs on the same kind of netlists gave 126,
  127, 135 and 123 added cells (runs/15 to runs/17).
- The ECO patch takes three inputs across the centre line from base logic
  cells, not from flops, as its log reports; review row R12 asks that every
  cross-channel input come from a flop. This was not examined further; the
  same three inputs came back in runs/17.
- The ECO layout's hold on global-route estimates is -33.2 ps before and
  after its repair, and the path was not examined (runs/15 to runs/17).
- The detailed router needs about 39 GB for this block whatever its thread
  count, so the base's route cannot share the 47 GB machine with a sign-off
  run. The ECO route holds the base's wires and needs about 15 GB (runs/17).
- The command-selection loop loses about 32 ps between the tree and the
  global route (runs/12).
- The clock gates' clock pins arrive 50 to 150 ps before the registers that
  drive their enables (runs/07).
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
| `make cts groute droute fix finish` | clock tree (with shift-mode hold), global route, detailed route, threshold-voltage fixes on the extracted route (no second route), fill, stubs on unloaded macro pins, and the final database, DEF, netlist and SDC |
| `make gds views` | hand-off views: GDS, and for each corner (SS, FF, TT) Liberty and SPEF, with the LEF abstract |
| `make own-checks` | the project's own checks: scan shift through every chain, four-state RTL run, clock tree report, outline, utilization, Vt share and routing layers |
| `make signoff` | rebuilds to GDS and the views, then runs the whole `signoff run` and the own checks; outside CI, hours. With `DROUTE_END_ITERATION=1`, as in runs/10, the detailed route stops after two iterations and passes its violations on |
| `make eco-sources` | copies the base sources to `build/eco/src` and applies the ECO revision's patches in `eco/` |
| `make eco-synth` | synthesizes the patched copy, as the base revision and as a generic netlist for the layout patch |
| `make eco-layout` | the layout ECO on the base final database (`ECO_BASE_DB` names another): functional patch with its proofs, placement in a region around the change, new registers on existing clock leaves and scan chains, repair of the patch, incremental global route, then the count of cells added, resized and moved against 400 (runs/17: 123 added, none resized or moved) |
| `make eco-droute eco-finish eco-gds` | detailed route of the patch's nets with the base's wires held, fill and final database, and GDS of the ECO revision (the route has not yet converged, runs/17); `make eco-budget eco-timing eco-scan-sim` check its cell count, SS setup timing against the base, and scan shift |
| `make prove` | the equivalence proof of the `data_enable` mutant (sby, outside CI) |
| `make model` | the Murphi protocol models (outside CI, about seven minutes) |
| `make clean` | removes `build/flow` |

`build/` holds every result and is never committed.
