# Kauri-SCHED

Kauri-SCHED is a GDDR6 access scheduler for compressed memory. One instance
drives one 32-bit device as two 16-bit channels. Each channel takes one
128-byte read or write a cycle from the L2 crossbar, looks up the line's
compressed size (cleared, or one to four 32-byte bursts) in a 4-way metadata
cache, queues the request, and issues at most one command a cycle to the PHY
from a one-cycle command-selection loop. The block is one flat level in ASAP7
at 800 MHz with 12 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the signal wires of the base's final route of runs/24,
streamed from the GDS of that build: M2 blue, M3 red, M4 green, M5 amber, M6
purple and M7 teal; the M8/M9 supply mesh is left out. The metadata macros
fill the two north corners, the lookup logic and miss buffer lie between
them, and the two channels' queues, ready flags, bank state and pick logic
fill the south band above the PHY pins, with the APB registers and parameter
crossing at the east edge. `doc/layout.png` is written by
`scripts/route_image.py`.

## Status

**Neither revision is signed off.** The base layout of this commit is that
of runs/24. Its RTL is that of commit 21b2f90, which closes every core port
from the fall of `rst_n` to the edge at which the core logic leaves its reset
(specification, Clocks and resets). The base is the route of runs/23
(`make gds views` from synthesis at c6ce43f) with the repair on the
extracted route and the route of its nets (`make repair reroute`, then
`make gds views`, with the stages of 1354eae). The repair sizes cells for
setup, buffers for slew, capacitance and hold, and draws the stubs of the
macros' unloaded pins before the route. The whole `signoff run` of the
base with `--record` ran at aa41d58 on this build (`signoff/excerpt.md`),
and the own checks ran on the same database.

The ECO revision of this commit, made with the patch search of bf85f12 on
the repaired base, is not yet laid out to the end: `make eco-layout` at
af434d0 placed its patch (207 cells and one register, 23 base gates
removed, 212 of the 400 cells in all), and its detailed route stood at 47
violations after 16 iterations of its last, unbounded round, the last three
without change, when it was stopped. The ECO figures below are therefore those of
runs/23, the former patch search on the base before the repair, and the
frozen exceptions in `signoff/kauri_sched_eco.toml` already name the new
patch's removed gates, which that layout does not match in `_59838_`.

Base revision (`signoff/kauri_sched.toml`), **SIGNOFF OPEN**, 26 checks
passed, every miss on `signoff/pending`:
- Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, power (64.10 mW),
  ir, lvs, corners, parasitics, clocks, electrical, sdc, constrained,
  exceptions, goals. Hold meets at every corner and in both modes (+2.03 ps
  at FF), and no pin is over the slew or capacitance limits. The outputs'
  reset gating meets at every corner. Shift-mode setup, recovery and
  removal meet.
- Open (pending): setup at SS in `func` -49.2 ps on 206 of 21,888 endpoints
  (TNS -2.76 ns), worst the input `phy1_blocked` through its buffer tree
  into channel 1's queue; 14 `M4.S.2` markers inside the kit's fakeram
  abstracts, the same kind as in every run since runs/16.
- Own checks on this layout: scan shift through all 16 chains, `make
  xprop-sim` and the targets (outline 221.40 x 171.18 um, 52.4% at the
  start, SLVT 19.8%) pass; the loop skew check fails at 23.8 ps against
  20 ps, register to register.

ECO revision as laid out in runs/23 (`signoff/kauri_sched_eco.toml`, the
shared four-activate window on the routed base before the repair),
**SIGNOFF OPEN** at b7a8844 on the build of runs/23, 26 checks passed,
every miss on `signoff/pending` (the run at ed24d0b read SIGNOFF FAIL on
the outputs' reset gating, which then had no row):
- Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, frozen, placement, macros, grid, routing, power
  (64.10 mW), ir, lvs, corners, parasitics, clocks, sdc, constrained,
  exceptions, goals. The frozen check passes with the exceptions taken from
  this patch's report. Its bench runs with the mode bit set meet the
  throughput and hit-latency goals. The patch adds 202 cells, one of them a
  register, and removes 22; repair adds 2 buffers (`make eco-budget`: 204
  of 400, none resized or moved), and the scan shift runs through all 16
  chains (`make eco-scan-sim`). The ECO route ended without violations in
  its fourth round.
- Open (pending): the outputs' reset gating at SS in `func`, -3.1 ps at
  `fill_req_write` from `core_reset_held`, whose output the patch now loads
  through an inverter of its own (+3.3 ps with the patch of runs/22); setup
  at SS in `func` -456.6 ps on 762 of 21,890 endpoints (TNS -52.49 ns),
  `channel1.entry_access_ready[2]` to `channel1.entry_other_ready[1]`
  through the patch's OR tree into the shared window's count; the base's
  FF hold miss, capacitance pin and DRC markers; 85 pins over slew at SS.

Setup of both revisions beside the layouts before the core-reset change
(whole sign-off runs, `func` at SS):

| Layout | Base WNS | ECO revision WNS | ECO revision, worst output (`output_setup`, the reset gating of the outputs) |
|---|---|---|---|
| runs/18, the RTL that discarded the cache on a core reset alone | -67.3 ps | -341.7 ps | -22.0 ps |
| runs/21, the core reset that keeps the cache | -82.0 ps | -440.1 ps | -59.2 ps |
| runs/22, with the core port gates | -82.2 ps | -263.6 ps | +3.3 ps |
| runs/23, the same base, the patch search that repeats | -82.2 ps | -456.6 ps | -3.1 ps |
| runs/24, the base repaired on its route | -49.2 ps | not signed off yet | not signed off yet |

The ECO revision's setup miss comes from its RTL, and its size from the
patch: -263.6 ps with the patch of runs/22 and -456.6 ps with that of
runs/23, on the same base. The patch search of bf85f12 reuses only base
nets that read the registers of the ECO logic they replace and maps the
window multiplexer's late select last; in scratch timing with the patch's
nets estimated it read -114.1 ps against -222.6 ps for the former search
on the repaired base (runs/24). The ECO revision's
candidate flag is the OR of a channel's 24 registered activate flags, which
the other channel adds to the shared count within the cycle. A trial that
makes the flag a flop of its own passed the ECO revision's bench, but its
layout patch has not been found within the 400-cell budget (runs/18).

Figures by stage, at SS in `func` (placement and tree on placement
parasitics, global route on its own, the route on its extraction):

| Stage | Third pass (runs/09, runs/11) | Fourth pass, abutted macros (runs/12, runs/13) | Fourth pass, spaced macros (runs/14 to runs/16) | Clean rebuild, slew margin (runs/17) | Core-reset RTL (runs/20) | Core-reset RTL, tree again (runs/21) | Core port gates, from synthesis (runs/22; runs/23 the same; runs/24 repairs its route) |
|---|---|---|---|---|---|---|---|
| detailed placement, WNS / loop | -7.2 ps / -3.3 ps | -0.5 ps (a port budget) / +54.4 ps | -1.1 ps / +58.0 ps | -1.1 ps / +58.0 ps | -11.5 ps (`phy0_blocked` input) / +55.6 ps | -11.5 ps / +55.6 ps (the placement of runs/20) | +6.3 ps / +41.3 ps |
| clock tree after repair, WNS / TNS / loop / hold | -41.2 ps / -8.5 ns / -31.9 ps / +4.1 ps | -44.1 ps / -2.5 ns / -0.9 ps / +4.8 ps | -48.9 ps / -2.1 ns / +9.6 ps / +5.0 ps | -48.9 ps / -2.1 ns / +9.6 ps / +5.0 ps | -55.7 ps / -2.5 ns / +10.8 ps / +5.0 ps | -55.7 ps / -2.5 ns / +10.8 ps / +5.0 ps | -29.6 ps / -2.1 ns / +25.3 ps / +5.0 ps |
| loop skew after the tree (`scripts/clock_tree_report.tcl`, limit 20 ps) | not measured | 70.7 ps | 53.0 ps | not measured; 45.8 ps on the final route | not measured; 222.4 ps on the final route, into a clock gate's clock pin | not measured; see the targets table | not measured |
| global route after repair, WNS / TNS / loop / hold | -113.4 ps / -62.5 ns / -75.1 ps / +4.9 ps | -62.9 ps / -5.9 ns / -33.3 ps / +5.0 ps | -43.0 ps / -3.6 ns / -18.0 ps / +5.0 ps | -46.3 ps / -3.3 ns / -21.7 ps / +5.0 ps | -45.0 ps / -4.4 ns / -24.6 ps / +5.0 ps | -43.6 ps / -4.3 ns / -35.3 ps / +5.0 ps | -76.7 ps / -5.4 ns / -16.1 ps / +5.0 ps |
| global route overflow, adjustment on M2 / M3 / M4 / above | none at 0.15 flat | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 | none at 0.45 / 0.35 / 0.25 / 0.15 |
| detailed route, violations after iterations 0 / 1 / 2 / 3 / 4 / last | 76,200 / 32,218 / 31,570 / stopped | 38,080 / 7,796 / 6,775 / 198 / 9 / 4 | 38,895 / 8,157 / 7,124 / 199 / 19 / 0 after iteration 7 | 38,985 / 8,432 / 6,921 / 292 / 8 / 0 after iteration 5 | 39,926 / 8,359 / 6,795 / 328 / 4 / 0 after iteration 5 | 40,244 / 8,284 / 7,104 / 260 / 4 / 0 after iteration 7 | 38,920 / 8,883 / 7,869 / ... / 4 / 0 after the last |
| routed, before / after the flavour fixes: WNS / TNS / hold / pins over slew at SS | | | -84.9 ps / -10.35 ns / -0.46 ps / 1,432 (runs/15); -65.6 ps / -5.17 ns / +0.3 ps / 396 (runs/16) | -71.5 ps / -9.58 ns / -1.3 ps / 177; -67.3 ps / -6.14 ns / 0.0 ps / 36 | -64.3 ps / -14.06 ns / -0.1 ps / 186; -64.4 ps / -9.42 ns / +0.7 ps / 39 | -81.8 ps / -15.80 ns / -4.8 ps / 207; -82.0 ps / -9.50 ns / +0.4 ps / 74 | -83.1 ps / -12.16 ns / -5.4 ps / 149; -83.1 ps / -8.42 ns / -1.1 ps / 39 |
| repair on the route and reroute of its nets (runs/24, whole sign-off): WNS / TNS / hold at FF / pins over slew at SS | | | | | | | -49.2 ps / -2.76 ns / +2.03 ps / 0 |

Figures below come from the whole sign-off run of the base of runs/24 (at
aa41d58), with the RTL of 21b2f90, and from the own checks run on that
build. The ECO revision's figures are those of runs/23 (its whole sign-off
at b7a8844, on the base before the repair), where the row says so.

| Target (specification) | Base revision | ECO revision | Run | State |
|---|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | `func` setup WNS -49.2 ps (206 of 21,888 endpoints, TNS -2.76 ns); outputs met; `shift` met | -456.6 ps (762 endpoints, TNS -52.49 ns); outputs -3.1 ps at `fill_req_write`; `shift` met (runs/23) | sign-off `slack`, runs/24 | open, both |
| One-cycle command-selection loop | worst path the input `phy1_blocked` to `channel1.queue.entry_burst[4]`, -49.2 ps; the loop read +25.3 ps after the tree and -16.1 ps at the global route (runs/22) | worst path `channel1.entry_access_ready[2]` to `channel1.entry_other_ready[1]`, -456.6 ps, through the patch's OR tree into the shared window's count (runs/23) | sign-off `slack`, runs/24 | open, both |
| Hold 8 ps at SS and FF (uncertainty in the SDC) | met, +2.03 ps at FF | -1.14 ps at FF on 2 endpoints, the base's path before the repair (runs/23) | sign-off `slack`, runs/24 | met (base); open (ECO, runs/23) |
| Clock skew on the loop, at most 20 ps (loop budget) | 23.8 ps adverse, register to register; spread over all registers 83.7 ps, reported only | not measured | `make clock-tree`, runs/24 | open |
| Clock slew | met | met | sign-off `clocks`, runs/24 | met |
| Static IR drop at most 3% per rail | met, 2.90% on VDD | met, 2.90% on VDD (runs/23) | sign-off `ir`, runs/24 | met |
| Power on the sustained workload at SS | 64.10 mW | 64.10 mW (runs/23) | sign-off `power`, runs/24 | reported |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | 1000 permille with the mode bit set | sign-off `bench`, runs/24; CI | met |
| Hit read to first command within 5 cycles | 5 cycles | 5 cycles with the mode bit set | sign-off `bench`, runs/24; CI | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | 1000 / 500 permille | sign-off `bench`, runs/24; CI | met (rates stated in the specification) |
| A completed write survives a core reset alone; ready within 64 cycles of it, 300 after a cold reset or after a core reset alone that comes before the walk of a cold reset has ended | `test=reset_keeps_writes` passes; ready rose 8 to 28 cycles after each core reset alone (runs/20) | passes on the ECO bench, with the mode bit clear and set | sign-off `bench`, runs/24; CI | met |
| No port ready or valid at an edge at which the core logic takes its reset, for every length of `rst_n` low, pulses that no edge sees included | `test=reset_edges` and `test=reset_pulse` pass | pass on the ECO bench | sign-off `bench`, runs/24; CI | met |
| Outline about 1.3:1 at 52% starting utilization | die 221.40 x 171.18 um (1.293), 37,899 um2 against the lock's 38,300; 52.4% at the start | the same outline (frozen) | sign-off `goals`; `make targets`, runs/24 | met |
| SLVT at most 32% of cells | 19.8% of 78,090 cells after the repair on the route | not measured | `make targets`, runs/24 | met (base) |
| Signal routing on M1 to M7 | no router violation after the route and the reroute of the repaired nets; the routing check passes | no router violation after the fourth round; the routing check passes (runs/23) | sign-off `routing`, runs/24 | met |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 72,048 cells at synthesis at depth 24 | 71,602 at synthesis of the ECO RTL | sign-off `size`, runs/24 | open: 44% above the estimate, inside the 100,000 limit |
| Slew and capacitance at most the Liberty's limits | met | 85 pins over slew at SS; the base's capacitance pin (runs/23) | sign-off `electrical`, runs/24 | met (base); open (ECO, runs/23) |
| ECO: at most 400 cells added, resized or moved; macros, pins and clock tree unchanged | | 212 added (207 by the patch, one of them a register, and 4 repair buffers), 0 resized, 0 moved, 23 removed (`make eco-layout`, runs/24); `frozen` passed on the layout of runs/23 | `make eco-budget`; sign-off `frozen`, runs/24 | met |
| Scan: full, 15 chains on `clk`, one on `pclk` | shift simulation through every chain passes on the final netlist | passes, with the new register in its chain (runs/23) | `make scan-sim`; `make eco-scan-sim`, runs/24 | met |
| No control output unknown after reset (four-state) | passes | not run on the ECO RTL | `make xprop-sim`, runs/24 | met (base) |
| Bench, coverage and mutants | pass | pass | sign-off, runs/24; CI (base) | met |
| Gate-level runs, equivalence, structure, crossings on the final netlist | pass | pass (equivalence against the resynthesized ECO RTL) | sign-off, runs/24 | met |
| DRC and LVS | LVS passes; DRC 14 `M4.S.2` markers inside the kit's macro abstracts | LVS passes; the base's 18 DRC markers before the repair (runs/23) | sign-off `drc`, `lvs`, runs/24 | open (DRC, the kit's abstracts) |
| Hand-off views | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC of each mode | the same | `make views`, `make eco-views`, runs/24 | built |

Closed so far: the specification, interface, review table (R1 to R20),
protocol models, reference model, full-size RTL, testbench, the flow to a
routed GDS and the hand-off views of both revisions, the core reset that
keeps the metadata cache and the core port gates (RTL, model, bench,
documents) laid out in both revisions, the shift constraints for `presetn`,
the project's own checks, a detailed route of each revision with no router
violation, the repair on the extracted route with hold, slew and
capacitance met on the base and the stubs of every unloaded macro pin, the
outputs' reset gating of the base, clock slew, power, IR and constraints
for both, the integration notes for both revisions, and the ECO revision's
function (specification section, RTL, model and bench patches in `eco/`,
its runs passing on the patched copy) with a functional patch proved by ABC
within the 400-cell budget.
Open: setup timing of the base (-49.2 ps, the input `phy1_blocked` through
its buffer tree, and the command-selection loop), the ECO revision's layout
on the repaired base (its detailed route, final database, views and whole
sign-off), with its setup (-456.6 ps in runs/23, through the shared
window's count), output reset gating (-3.1 ps at `fill_req_write` in
runs/23) and slew (85 pins in runs/23), the loop skew (23.8 ps), the kit
abstracts' `M4.S.2` markers, and a `make signoff` of both revisions in one
command.

Known weaknesses:
- The base of runs/24 is the route of runs/23 (`make gds views` from
  synthesis at c6ce43f) with the repair and reroute stages of 1354eae run
  on it, not a build from an empty folder at one commit; the two
  sign-offs, the own checks and the ECO revision's budget and scan runs
  were run as the parts of `make signoff`, side by side, not as one
  command.
- Two detailed routes of the same placement, whose trees differed only by
  two shift-mode hold buffers, ended 18 ps apart at the loop's worst
  endpoint (-64.4 and -82.0 ps) and at 39 and 74 pins over slew (runs/20,
  runs/21). The repair on the route now mends such paths after the route.
- Setup on the repaired route is -49.2 ps (runs/24). The worst path is the
  input `phy1_blocked`, which reaches every queue entry of channel 1
  through a buffer tree that the repair, sizing only, cannot shorten; the
  rest run into the command-selection loop, whose bank fields sit on
  per-entry field clock gates (`request_queue.sv`) and clock after the
  ready flags that capture them. Moving them to the free clock with a load
  enable was tried and not kept: it overflowed the placement's global route
  and grew the outline past its goal (runs/18).
- The repair's setup sizes are chosen with every changed net on a
  global-route estimate, and set on the extracted wiring, where they read
  -42.5 ps against the sizing session's -34.8 ps; the route of the
  repaired nets then gave -49.2 ps at sign-off (runs/24).
- The reroute's rounds with `CONTINUE=1` in `flow/eco_route_rounds.sh`,
  with `flow/marker_nets.tcl` and `flow/dump_guides.tcl`, are no longer
  used by `make`; they ran at commit 6c75938 on the layout of runs/17
  (runs/19).
- The torn reset edge that review row R19 fixes is shown by reasoning only:
  no simulation lets a reset fall inside a cycle at a gate-level delay.
- The reset runs (`test=reset_edges`, `test=reset_pulse`) let `rst_n` fall
  and rise at points inside a cycle and in pulses that no edge of `clk`
  sees, in simulation without cell delays. No run of the project judges a pulse shorter
  than the clear of the port gates' and synchronizer's flops needs, and the
  sign-off's bench runs them at `QUEUE_DEPTH` 24 only (depth 48 passed on
  a scratch build, runs/22).
- The bench exercises writes that were in flight at a core reset only on
  scratch lines, where it accepts any count that the lost writes could have
  left; no checked line lost a write in flight in any run.
- The ECO route holds the base's wires as fixed shapes, and its router does
  not check them against a cell's pins. The ECO stage therefore redraws
  every base wire within 0.15 um of a new cell's pin or obstruction above
  M1; it reads wire segments and vias, not the router's small patches,
  which the margin is taken to cover. Only the sign-off's routing and LVS
  checks show that nothing was missed (they pass in runs/21; they pass in runs/22).
- The loop skew check counts a clock gate's clock pin as a loop endpoint, so
  on the layout of runs/20 its worst figure was a gate's early clock against
  a queue flop (222.4 ps), not a register pair; on those of runs/21 and
  runs/22 the worst is a register pair (42.7 and 22.9 ps).
- OpenSTA's worst-slack query disagrees with `report_checks` after cells
  are replaced in a session (-360.1 against -65.6 ps in the fix stage,
  -1,151.4 against -86.5 ps in runs/14); the fix stage takes its figures
  from the path search, and the cause is not traced.
- The stubs of unloaded macro pins are drawn by the repair stage, and the
  nets whose wires leave no room for one are routed again round them (two
  nets on the layout of runs/24). The finish still draws stubs where a pin
  has none, and leaves a pin without room bare, so a flow that skipped the
  repair would show `M4.W.5` markers again.
- The ECO patch search stops each z3 proof at a resource count and each
  round's proving after 200 undecided proofs, so its patch depends on the
  netlists, its options and the tools' versions; other versions of z3, ABC,
  Yosys or Python may give another patch and other removed cells, and the
  frozen exceptions then name cells that match no change. Where the search
  runs past its time limits it fails rather than giving another patch: on
  the final database of runs/23 it took 574 s, and 1,451 s on a single core
  shared with a busy loop, against the stage's 7,200 s. Earlier patches,
  searched with time-outs, gave 116 to 168 cells on their netlists (runs/15
  to runs/22); runs/23 gives 202, and the search of bf85f12 on the repaired
  base 207 in 444 s (runs/24).
- The patch search's late-input split and reuse order work from logic
  levels, not from timing, and the mapped patch is timed only by the ECO
  stage's repair on global-route estimates and by the sign-off. Scratch
  timing with the patch's nets estimated read -114.1 ps on the repaired
  base, where the same method read -232.3 ps for the patch whose sign-off
  read -456.6 ps (runs/23, runs/24).
- The ECO stage places each patch cell at the mean of its nets' pins and
  legalizes it into former fill beside locked base cells, with no spacing
  between patch cells. In runs/22 six gates of the patch's OR tree landed
  within 1.6 x 0.8 um, and the ECO route needed four rounds, the last
  unbounded and 29 iterations long, to clear the M2 shorts there (7,449 s in
  all). A trial with two free sites kept beside each patch cell was stopped
  before its route ended, so the flow does not pad.
- The ECO patch log reports three inputs across the centre line from base
  logic into one gate. Traced on the ECO database, they are channel 0's own
  activate wish into the new priority register of channel 1, as the ECO RTL
  computes it from both channels; the gate sits 5 um east of the centre
  line (runs/18). Review row R12's own concern does stand, though: the
  candidate flag that each channel reads from the other is an OR of flops,
  not a flop, and the ECO revision missed setup by 263.6 ps on it in
  runs/22 (440.1 ps in runs/21). With the patch of runs/23 the worst path,
  -456.6 ps, runs from channel 1's own ready flags through its activate
  bank bits, which select the shared window's result, into channel 1's
  eligibility.
- In runs/18 the ECO stage's own timing after the patch read -0.44 ps and one
  violating endpoint where the sign-off read -341.7 ps, so its setup repair
  did nothing for the cross-channel path; its hold on global-route estimates
  read -33.2 ps, where the sign-off read -0.075 ps at FF (-31.8 ps and a
  met hold in runs/20). OpenSTA's
  worst-slack query after netlist edits is the likely cause, as in the
  base's fix stage; it was not traced.
- The ECO route released two clock leaf nets named by its first round's
  markers, so their wires were drawn again; the clock tree's cells, places
  and sinks are unchanged and `frozen` passes, and the clock check passes
  on the ECO revision (runs/18).
- The base's fix stage keeps no hold margin and slows only logic cells;
  the repair on the route adds hold buffers with a 2 ps margin at FF (23 in
  runs/24), where sign-off read +2.03 ps. In runs/18 the ECO route's
  rerouted neighbours took a scan path from +0.03 ps to -0.075 ps.
- The detailed router needs about 39 GB for this block whatever its thread
  count, so the base's route cannot share the 47 GB machine with a sign-off
  run. The routes that hold the base's wires need less: 26.9 GB for the
  base's reroute of runs/24, and 19.1 and 20.2 GB for the ECO routes of
  runs/22 and runs/23.
- The command-selection loop loses about 32 ps between the tree and the
  global route (runs/12).
- The clock gates' clock pins arrive 50 to 150 ps before the registers that
  drive their enables (runs/07).
- Mutant survivors in both sign-offs of runs/22 and runs/23 (the same as in runs/20 and runs/21): a stuck-at-0 on a high tag
  bit (tag bits that ``A[33:29]`` feed are always zero under the port rule,
  so no legal run can set it), a stuck reset in the queue-empty logic (the
  core reset always lasts a second edge, which recomputes it), and a flipped
  bit in the reset value of a miss-buffer entry's address, which is read
  only under the entry's valid bit and is loaded on the edge that sets it.
  The base run of runs/20 also listed `!reset` stuck at 1 in `slot2_go`;
  the bench of commit 4c3427c kills it (a scratch copy with the mutant
  fails), and no run since has listed it. ``data_enable``
  stuck at 1 is proved equivalent at the lookup's outputs by `make prove`
  (sby, k-induction) while the sign-off's own proof does not finish.
- The R13 case reaches the meeting at M3 at one of its 11 release distances
  only, so a timing change can move it out of the sweep; the run then fails.
- Cell count is 44% above the planned estimate. Most of it is the two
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
That is over the 20-minute aim, and the flow part holds it there. On a
clean clone of commit 2d04bbc with an empty `HOME`, `.ci/run` passed in
1,116 s with nothing else running: the function part 802 s, the flow
through placement 1,012 s and the early check 102 s. On a clean clone of
commit 88cc157 with an empty `HOME` it passed in 1,240 s, with the project's
own checks on four more cores beside it for its first 15 minutes: the
function part 879 s, the flow through placement 1,120 s and the early check
119 s. The whole
test used 86 core-minutes (78 user, 8 system), where four cores give 80 in
20 minutes, and global placement's first timing repair keeps fewer than two
cores busy for most of its run, so the parts cannot be packed tighter. On
a clean clone of commit 360cbb9 with an empty `HOME` it passed in 2,176 s
beside a whole sign-off on ten more cores (runs/22): the function part
1,352 s, the flow through placement 1,966 s and the early check 208 s. On a
clean clone of commit b7a8844 with an empty `HOME` it passed in 1,572 s
beside a whole ECO sign-off on 14 more cores (runs/23): the function part
1,143 s, the flow through placement 1,403 s and the early check 167 s. On a
clean clone of commit ba49b17 with an empty `HOME` it passed in 1,248 s
beside a whole base sign-off and the ECO layout stage (runs/24): the function part
1,018 s, the flow through placement 1,120 s and the early check 126 s; on
one of commit b0da60c, beside the ECO route on ten cores, in 1,327 s
(1,057 s, 1,185 s and 140 s).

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
| `make cts groute droute fix repair reroute finish` | clock tree (with shift-mode hold), global route, detailed route, threshold-voltage fixes on the extracted route, the repair on the extracted route (sizes for setup chosen in a session of their own, buffers for slew, capacitance and hold, stubs on unloaded macro pins), the route of the repaired nets in rounds with every other wire held, fill, and the final database, DEF, netlist and SDC |
| `make gds views` | hand-off views: GDS, and for each corner (SS, FF, TT) Liberty and SPEF, with the LEF abstract |
| `make own-checks` | the project's own checks: scan shift through every chain, four-state RTL run, clock tree report, outline, utilization, Vt share and routing layers |
| `make signoff` | rebuilds both revisions to GDS and their views, and the ECO RTL's synthesis, where their inputs changed, then runs the whole `signoff run` of each with `--record`, the own checks, the ECO budget and the ECO scan shift; outside CI, hours from an empty build folder, about two hours with every stage up to date (runs/18); the steps took 33 and 36 minutes for the two sign-offs at `-j 6` and `-j 8` (runs/20). With `DROUTE_END_ITERATION=1`, as in runs/10, the detailed route stops after two iterations and passes its violations on |
| `make eco-sources` | copies the base sources to `build/eco/src` and applies the ECO revision's patches in `eco/` |
| `make eco-synth` | synthesizes the patched copy, as the base revision and as a generic netlist for the layout patch |
| `make eco-layout` | the layout ECO on the base final database (`ECO_BASE_DB` names another): functional patch with its proofs, placement in a region around the change, new registers on existing clock leaves and scan chains, repair of the patch, incremental global route, a global route that gives every net its guides, then the count of cells added, resized and moved against 400 (runs/24: 212 added, of them 207 patch cells with one register and 4 repair buffers, none resized or moved, 23 removed; the patch is the same on every run from the same database and tools) |
| `make eco-droute eco-finish eco-gds eco-views` | detailed route of the patch's nets in rounds, with the base's wires held except the nets that the last round's markers name (runs/23: no violation after the fourth round, routing and LVS clean), fill and final database, GDS and the views of the ECO revision; `make eco-budget eco-timing eco-scan-sim` check its cell count, SS setup timing against the base, and scan shift |
| `make prove` | the equivalence proof of the `data_enable` mutant (sby, outside CI) |
| `make model` | the Murphi protocol models (outside CI, about seven minutes) |
| `make clean` | removes `build/flow` |

`build/` holds every result and is never committed.
