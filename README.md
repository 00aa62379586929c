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

Release 1.0 is commit 992644c: the first commit at which one `make
signoff` ran both revisions through every sign-off check and the project's
own checks (runs/18). The commits after it up to f7b6acb change only records,
documentation and the picture and excerpt scripts. Later ones add the base's
repair and reroute stages (runs/19), which the finish does not take yet, and
options in the ECO revision's route scripts, so a `make signoff` on them
routes the ECO revision again. The figures below come from the release
run unless a row names another.
The `make signoff` target itself ends with an error, since the project's
loop skew check fails (listed in `signoff/pending`). **Neither revision is signed off.** The base reads
**SIGNOFF OPEN**: everything it fails stands in `signoff/pending`. The ECO
revision reads **SIGNOFF OPEN** on the same terms. The run used the stage
results of the build of runs/17 (commit 5a558fb, rebuilt from an empty
build folder); make found every stage's inputs unchanged by content in a
fresh clone of the release commit, so it ran no stage again. The release has
not been rebuilt from an empty build folder in one command.
`signoff/excerpt.md` and `signoff/excerpt_eco.md` are generated from the
two reports of that run.

Base revision (`signoff/kauri_sched.toml`):
- Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, power (63.8 mW),
  ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals.
  Hold is met at every corner in both modes (worst +0.03 ps at FF).
- Open, and listed: setup at SS in `func` -67.3 ps on 326 of 21,861
  endpoints (TNS -6.12 ns), in or next to the command-selection loop; one
  PHY output (`phy1_cmd_valid`, behind the reset gating) -7.4 ps; 36 pins
  over the 320 ps slew at SS (none at TT or FF); 6 `M4.S.2` markers inside
  the kit's fakeram abstracts (a read-data pin 24 nm from a supply strip on
  its row; the top cannot mend it).
- The project's own checks (`make own-checks`): scan shift through all 16
  chains, the four-state run and the targets pass; the loop skew check
  fails, 45.8 ps against the 20 ps loop budget.

ECO revision (`signoff/kauri_sched_eco.toml`, the shared four-activate
window on the base's routed database):
- Passed: the same checks as the base, with `frozen` against the base's
  final database (ports, pins, pin order, outline, clock tree, placement)
  and equivalence against the resynthesized ECO RTL; its bench runs with the
  mode bit set meet the throughput and hit-latency goals (1000 permille, 5
  cycles). The patch adds 123 cells with one register, resizes and moves
  none and removes 9 (`make eco-budget`: 123 of 400); the scan shift runs
  through all 16 chains with the new register.
- Open, and listed: setup at SS in `func` -341.7 ps on 356 endpoints (TNS
  -27.9 ns), on the path by which one channel's activate candidate enters
  the other's shared-window count in the same cycle; `phy1_cmd_valid`
  -22.0 ps; scan hold -0.075 ps at FF in both modes on a path that the base
  meets by 0.03 ps; 61 pins over slew at SS; the same 6 `M4.S.2` markers.
- Its detailed route now runs in rounds (`flow/eco_route_rounds.sh`): a
  first round of three iterations with every base wire held ends on 89
  markers, and a second round with the 107 nets they name released ends with
  no violation after seven iterations (2,320 s and 17.4 GB for the stage,
  against 1 h 54 min and 38.9 GB for the base's route).

The ECO revision's setup miss comes from its RTL, not from the layout. Its
candidate flag is the OR of a channel's 24 registered activate flags, which
the other channel adds to the shared count within the cycle: 0.91 ns
through the patch across the centre line and 0.50 ns in the receiving
channel's eligibility. The base's flavour fixes, tried on the ECO's
database, reach -185.1 ps with 487 swaps, over the 400-cell budget. A trial
that makes the candidate flag a flop of its own, loaded from the entries'
next flags, passed the ECO revision's bench, coverage and mutants. The
layout patch search first stopped on the `test_mode` input of the reset
bypass in the new registers' reset, then, with input ports mapped to the
base's, copied 20,479 gates of the registers' fan-in (the budget is 400) and
was stopped past its time limit. The OR of the next flags exists in the base
only as the activate flags' D inputs; a patch for that RTL has to reuse them
by name. That, and the layout and timing of the trial, are the next step
(runs/18).

After the release, a sizing and buffering repair on the routed base was
added as a stage of its own (`flow/route_repair.tcl`, `make repair`, runs/19).
On the route's SPEF it took setup from -67.3 ps on 327 endpoints to -39.4 ps
on 16 at its own estimate, with 467 cells added and 173 resized, and it
buffered 225 nets for slew. Its 2,408 changed nets are routed again with
every other wire held (`make reroute`). Restarting each round from the
placed database left 16 and 20 violations at new places. Continuing from
the last round's wiring with the nets within 0.5 um of its markers
released went from 91 violations after the first round to 130 after the
second, so the route has not converged. The finish therefore still takes the fixed database of runs/17,
and the release figures above stand. Making the field registers' clock
branch faster in scratch sessions gained at most 8 ps on the worst path
(runs/19).

A trial of the loop's fix that runs/17 named, the queue fields on the free
clock with a load enable, was cycle-exact on the bench but grew the outline
to 38,459 um2 (goal 38,300) and overflowed the placement's global route
(25 after 50 extra iterations, against none after 6); it was not kept. Its
gain was bounded at about 16 ps anyway, since paths from the loop's own
free-clock flags miss by 47.3 ps and from `phy0_blocked` by 51.4 ps
(runs/18).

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

Figures below come from the release run of `make signoff` (runs/18) on the
build of commit 5a558fb and its ECO layout, unless the row names another
run.

| Target (specification) | Base revision | ECO revision | Run | State |
|---|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | `func` setup WNS -67.3 ps (326 of 21,861 endpoints, TNS -6.12 ns); `shift` met; `phy1_cmd_valid` -7.4 ps | -341.7 ps (356 endpoints, TNS -27.9 ns); `shift` met; `phy1_cmd_valid` -22.0 ps | sign-off `slack`, runs/18 | open, both |
| One-cycle command-selection loop | worst path `channel0.queue.entry_bank[43]` to `channel0.entry_activate_ready[5]`, -67.3 ps; +9.6 ps after the tree, -21.7 ps at the global route (runs/17) | worst path `channel0.entry_activate_ready[7]` to `channel1.entry_other_ready[15]`, -341.7 ps, through the shared window's count | sign-off `slack`, runs/18 | open, both |
| Hold 8 ps at SS and FF (uncertainty in the SDC) | met at every corner in both modes, worst +0.03 ps at FF | -0.075 ps at FF in both modes on one scan path; met at SS | sign-off `slack`, runs/18 | met (base); open (ECO) |
| Clock skew on the loop, at most 20 ps (loop budget) | 45.8 ps adverse on the loop's paths; spread over all registers 118.6 ps, reported only | not measured | `make own-checks` (`scripts/clock_tree_report.tcl` on the views' SS SPEF), runs/18 | open: queue entries clock after the ready flags |
| Clock slew | met | met | sign-off `clocks`, runs/18 | met |
| Static IR drop at most 3% per rail | met, 2.91% on VDD and 2.46% on VSS | met, 2.91% and 2.46% | sign-off `ir`, runs/18 | met |
| Power on the sustained workload at SS | 63.8 mW, of it 51.0 mW in the macros at the specification's macro powers | 63.8 mW | sign-off `power`, runs/18 | reported |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | 1000 permille with the mode bit set | sign-off `bench`, runs/18; CI | met |
| Hit read to first command within 5 cycles | 5 cycles | 5 cycles with the mode bit set | sign-off `bench`, runs/18; CI | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | 1000 / 500 permille | sign-off `bench`, runs/18; CI | met (rates stated in the specification) |
| Outline about 1.3:1 at 52% starting utilization | die 221.40 x 171.18 um (1.293), 37,899 um2 against the lock's 38,300; 52.4% at the start | the same outline (frozen) | sign-off `goals`; `make targets`, runs/18 | met |
| SLVT at most 32% of cells | 19.0% of 76,967 cells after the flavour fixes | not measured | `make targets` (`scripts/vt_share.tcl`), runs/18 | met (base) |
| Signal routing on M1 to M7 | no router violation after six iterations; the routing check passes | no router violation after the second round; the routing check passes | sign-off `routing`, runs/18 | met |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 72,033 cells at synthesis at depth 24 | 71,466 at synthesis of the ECO RTL | sign-off `size`, runs/18 | open: 44% above the estimate, inside the 100,000 limit |
| Slew at most the Liberty's 320 ps | 36 pins over at SS, none at TT or FF | 61 pins over at SS | sign-off `electrical`, runs/18 | open, both |
| ECO: at most 400 cells added, resized or moved; macros, pins and clock tree unchanged | | 123 added, 0 resized, 0 moved, 9 removed; `frozen` passes | `make eco-budget`; sign-off `frozen`, `goals`, runs/18 | met |
| Scan: full, 15 chains on `clk`, one on `pclk` | shift simulation through every chain passes on the final netlist | passes, with the new register in its chain | `make own-checks`; `make eco-scan-sim`, runs/18 | met |
| No control output unknown after reset (four-state) | passes | not run on the ECO RTL | `make own-checks`, runs/18 | met (base) |
| Bench, coverage and mutants | pass | pass | sign-off, runs/18; CI (base) | met |
| Gate-level runs, equivalence, structure, crossings on the final netlist | pass | pass (equivalence against the resynthesized ECO RTL) | sign-off, runs/18 | met |
| DRC and LVS | LVS passes; DRC 6 markers inside the kit's macro abstracts | the same | sign-off `drc`, `lvs`, runs/18 | open: kit abstracts |
| Hand-off views | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC of each mode | the same | `make views`, `make eco-views`, runs/17 and runs/18 | built |

Closed so far: the specification, interface, review table (R1 to R17),
protocol models, reference model, full-size RTL, testbench, the flow to a
routed GDS and the hand-off views of both revisions, a rebuild of the base
from an empty build folder (runs/17), one `make signoff` of both revisions
(runs/18), the project's own checks, detailed routes with no router
violation and passing routing checks for both revisions, hold at every
corner for the base, LVS, clock slew, power, IR and constraints for both,
the integration notes for both revisions, and the ECO revision's function
(specification section, RTL, model and bench patches in `eco/`, its runs
passing on the patched copy) with a functional patch proved by ABC, a
layout within the 400-cell budget that leaves macros, pins, outline, clock
tree and placement of the base as they were, and its equivalence to the
resynthesized ECO RTL.
Open: setup timing of the base (the command-selection loop above all,
-67.3 ps; the repair of runs/19 awaits a converged route) and of the ECO revision (-341.7 ps, the cross-channel candidate
path, which needs a change to the ECO RTL), the loop skew, slew at SS (36
and 61 pins), one PHY output (-7.4 and -22.0 ps), the ECO's scan hold at FF
(-0.075 ps), the kit abstracts' DRC markers, and a rebuild of both
revisions from an empty build folder in one `make signoff`.

Known weaknesses:
- The base's stage results come from one rebuild from an empty build
  folder at commit 5a558fb, run as the make targets of each stage in turn
  (runs/17). The release run of `make signoff` (runs/18) reused them, since
  make found their inputs unchanged by content; it rebuilt only the TT and
  FF views, whose stamps make had deleted before commit ce05a88.
- Setup on the route is -67.3 ps after the flavour fixes. The failing paths
  now run through SLVT cells, flops and clock cells. The loop's launch
  registers under the queue's clock gates clock late, and a trial found no
  clock gate whose registers capture with the 25 ps of slack that moving
  its branch earlier would cost (runs/16). The loop's bank fields sit on
  per-entry field clock gates (`request_queue.sv`), which is where the
  45.8 ps of adverse skew comes from. Moving them to the free clock with a
  load enable was tried and not kept: it overflowed the placement's global
  route and grew the outline past its goal, and other start points miss by
  47 to 51 ps anyway (runs/18).
- The repair stage of runs/19 names 1,279 nets to route again, but 2,408
  had lost their wires by its end: the resizer's edits in moves that it
  undid drop wires too. The route takes every net without a wire, so none
  is left open, but the stage's own count is short.
- The route scripts gained options for the base's repair route (runs/19).
  Their defaults behave as before, but their content is an input of the ECO
  revision's route stage, so `make signoff` routes the ECO revision again.
- OpenSTA's worst-slack query disagrees with `report_checks` after cells
  are replaced in a session (-360.1 against -65.6 ps in the fix stage,
  -1,151.4 against -86.5 ps in runs/14); the fix stage takes its figures
  from the path search, and the cause is not traced.
- Three unloaded macro pins keep no stub for want of room, so the deck's
  `M4.W.5` can mark them where a sampled window covers them (runs/16).
- The ECO patch search runs its proofs with 5 s time-outs, so its result
  depends on the machine's load: runs on the same kind of netlists gave 126,
  127, 135 and 123 added cells (runs/15 to runs/17).
- The ECO patch log reports three inputs across the centre line from base
  logic into one gate. Traced on the ECO database, they are channel 0's own
  activate wish into the new priority register of channel 1, as the ECO RTL
  computes it from both channels; the gate sits 5 um east of the centre
  line (runs/18). Review row R12's own concern does stand, though: the
  candidate flag that each channel reads from the other is an OR of flops,
  not a flop, and the ECO revision misses setup by 341.7 ps on it.
- The ECO stage's own timing after the patch read -0.44 ps and one
  violating endpoint where the sign-off reads -341.7 ps, so its setup repair
  did nothing for the cross-channel path; its hold on global-route estimates
  reads -33.2 ps, where the sign-off reads -0.075 ps at FF. OpenSTA's
  worst-slack query after netlist edits is the likely cause, as in the
  base's fix stage; it was not traced.
- The ECO route released two clock leaf nets named by its first round's
  markers, so their wires were drawn again; the clock tree's cells, places
  and sinks are unchanged and `frozen` passes, and the clock check passes
  on the ECO revision (runs/18).
- The base's fix stage leaves no hold margin: its worst hold at FF is
  +0.03 ps, and the ECO route's rerouted neighbours took the same scan path
  to -0.075 ps.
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
| `signoff/` | sign-off configurations of both revisions, the settings they share (`kauri_sched_shared.toml`), the locked limits, the pending list and the excerpts of the last whole runs (`excerpt.md`, `excerpt_eco.md`) |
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
| `make signoff` | rebuilds both revisions to GDS and their views where their inputs changed, then runs the whole `signoff run` of each with `--record`, the own checks, the ECO budget and the ECO scan shift; outside CI, hours from an empty build folder, about two hours with every stage up to date (runs/18). With `DROUTE_END_ITERATION=1`, as in runs/10, the detailed route stops after two iterations and passes its violations on |
| `make eco-sources` | copies the base sources to `build/eco/src` and applies the ECO revision's patches in `eco/` |
| `make eco-synth` | synthesizes the patched copy, as the base revision and as a generic netlist for the layout patch |
| `make eco-layout` | the layout ECO on the base final database (`ECO_BASE_DB` names another): functional patch with its proofs, placement in a region around the change, new registers on existing clock leaves and scan chains, repair of the patch, incremental global route, then the count of cells added, resized and moved against 400 (runs/17: 123 added, none resized or moved) |
| `make eco-droute eco-finish eco-gds eco-views` | detailed route of the patch's nets in rounds, with the base's wires held except the nets that the last round's markers name (runs/18: no violation after the second round), fill and final database, GDS and the views of the ECO revision; `make eco-budget eco-timing eco-scan-sim` check its cell count, SS setup timing against the base, and scan shift |
| `make prove` | the equivalence proof of the `data_enable` mutant (sby, outside CI) |
| `make model` | the Murphi protocol models (outside CI, about seven minutes) |
| `make clean` | removes `build/flow` |

`build/` holds every result and is never committed.
