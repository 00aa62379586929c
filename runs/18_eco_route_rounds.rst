ECO route in rounds, the ECO revision's first whole sign-off, and a trial of the queue fields on the free clock
==============================================================================================================

This run starts from the build of runs/17 (the base at commit 5a558fb,
rebuilt from an empty build folder, and its ECO layout), which was still in
place. The base stages were not run again: ``make gds views eco-gds
eco-views`` in a fresh clone of commit cfcb7e2, with its ``build/`` linked
to that build, rebuilt the TT and FF views only (their stamps had been
deleted by make before commit ce05a88) and then found every stage up to
date. Threads: 8 for the ECO route, 2 for the ECO views, 4 for the trial
placement, ``-j 8`` for the ECO sign-off and ``-j 4`` for the base's.

ECO route in rounds
-------------------

With every base wire held, the ECO route of runs/17 ended on 37 M2 shorts
after 13 iterations, and a second route with the 72 nets of those markers
released reached 3 violations after seven. ``flow/eco_route_rounds.sh`` now
runs ``flow/eco_route.tcl`` in rounds, each from the placed ECO database
(``8_eco.odb``): the first round is bounded at three iterations and only
finds the blocked spots; each later round releases, on top of the earlier
list, every net that the last round's markers name (the supply nets
aside), so that those nets lose their wires and are routed with the patch
from their global route. The last round runs unbounded and stops the stage
on any violation left. The script stops when a report's count of markers
differs from the count the route logged, and when a round names no net that
is not already released; both were seen to fail on a stand-in for the
router that wrote two markers and logged three, and on one that named only
released nets.

``make eco-droute THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets released
     - Nets held / routed
     - Violations after each iteration
     - Time, peak memory
   * - 1 (bounded at 3)
     - 0
     - 78,178 / 273
     - 986 / 229 / 208 / 89
     - 882 s, 16.0 GB
   * - 2
     - 107 (51 of them held before, 2 of them clock leaf nets)
     - 78,127 / 324
     - 1,261 / 206 / 145 / 8 / 7 / 7 / 0
     - 1,378 s, 17.0 GB

The stage took 2,320 s in all, against the base's route of 1 h 54 min and
38.9 GB. After the route every held wire matched its state before it. Two
of the released nets are clock leaf nets (``clknet_leaf_202_clk_regs`` and
``clknet_leaf_245_clk_regs``); the sign-off's ``frozen`` check compares the
clock tree's cells, places and sinks, which are unchanged, and passes.

Then ``make eco-gds`` (finish and GDS, 5 minutes), ``make eco-views``
(views of the three corners, each in a session of its own), ``make
eco-budget`` (``BUDGET PASS 123 cells added, resized or moved, limit 400``:
123 added, 0 resized, 0 moved, 9 removed) and ``make eco-scan-sim``
(``SCAN PASS 16 chains``, the new register in chain order).

Review row R12
--------------

The patch log names three inputs from base logic across the centre line
into ``eco_gate_19`` (``_79885_``, ``_79799_`` and ``_79670_``). A trace on
``8_eco.odb`` read their fan-in and the gate's fan-out to registers: the
three cones start at channel 0's registers only (372 in
``channel0.queue``, 72 in ``channel0``), and the gate's outputs reach 48
registers of channel 0 and one of channel 1, ``channel1.banks.holds_priority``,
the new priority register. The patch placed the gate 5 um east of the
centre line because its region spans both channels. What crosses is thus
channel 0's activate wish into the shared priority register, which the ECO
RTL computes from both channels' wishes in the same way; each channel's own
cross-channel inputs (``other_faw_count``, ``other_candidate``,
``holds_priority``) are flops of the other channel or ORs of them.

That OR is where the ECO revision misses setup. ``act_candidate`` in the
ECO RTL is the OR of a channel's 24 registered activate flags, and the other
channel adds it to the shared window's count in the same cycle. The worst
path of the ECO sign-off runs from ``channel0.entry_activate_ready[7]``
through the OR, the shared count's adder and compare (the patch's
``eco_gate_50`` to ``eco_gate_18``, 0.91 ns), and channel 1's eligibility
logic (0.50 ns) into ``channel1.entry_other_ready[15]``: -341.7 ps. Review
row R12 expected about 170 ps more in the pick loop for such a path; the
layout reads about 270 ps more than the base's worst.

The ECO stage's own timing after the patch read -0.44 ps and one violating
endpoint, so its repair did nothing for this path. That is the same
disagreement of OpenSTA's worst-slack query after netlist edits as in the
base's fix stage (README, Known weaknesses). The base's flavour fixes
(``flow/vt_fix.tcl``) were run on the ECO final database with its SS SPEF as
a trial, not kept: they read the same -341.7 ps before any swap, and
-185.1 ps (TNS -15.6 ns, 36 pins over slew) after 483 setup and 4 slew
swaps, which with the 123 added cells is over the 400-cell budget. The
flavours alone cannot close it; the candidate flag has to reach the other
channel from a flop of its own (registered one cycle ahead from the entries'
next flags, as the base revision does), which is an RTL change of the ECO
revision that has not been made.

The ECO revision's sign-off
---------------------------

The ECO configuration lacked the base's port budgets, power settings,
crossing entries and register-map allowances, so its first run failed
structure and crossings on items that the base lists. Those settings now
stand in ``signoff/kauri_sched_shared.toml``, which both configurations
include beside their locked limits (``signoff lock`` passes). Its frozen
list named two patterns that matched no change (``priority_channel*`` and
``FILLER_*``); they were taken out. ``signoff run --only
structure,crossings`` on the ECO configuration then passed both.

``signoff run signoff/kauri_sched_eco.toml -j 8 --record`` on this build,
65 minutes beside the base's run and the trial::

    SIGNOFF FAIL kauri_sched_eco (not signed off): 26 passed; failed: drc, slack, electrical
    fail setup/func/SS: -0.34167 ns, channel0.entry_activate_ready[7]$_SDFF_PN0_/QN to
         channel1.entry_other_ready[15]$_SDFF_PN0_/D; 356 of 21863 endpoints miss, by 27.9 ns in all
    fail output_setup/func/SS: -0.022035 ns, core_reset_sync.sync_stage[1]$_DFF_PN0_/QN to phy1_cmd_valid
    fail hold/func/FF: -7.5e-05 ns, channel0.queue.age_row[9].age_pair[13].first_older$_SDFFE_PP0P_/QN
         to channel0.queue.entry_burst[28]$_SDFFE_PP0P_/SI (and the same in shift)
    fail slew/func/SS: 61 pins over; worst channel1.lookup/_09382_/A1 0.3934 ns (at most 0.32)
    fail rule/M4.S.2: 6, at the base's places

Passed: lock, size, structure, crossings, design, placement, frozen (7
items: ports, pins, pin order, outline, clock tree and placement against
the base's final database, and the exceptions list), equiv (against the
resynthesized ECO RTL), lvs, grid, bench (16 items, with the mode-bit runs'
goals of 1000 permille and 5 cycles), parasitics, corners, coverage, power
(63.8 mW), ir (2.91% on VDD, 2.46% on VSS), macros, gatesim, rtl, routing,
exceptions, constrained, clocks, sdc, mutants and goals (the 400-cell
budget among them). Every miss now stands in ``signoff/pending`` under
``kauri_sched_eco``.

The scan hold miss is on the path that the base meets by 0.03 ps at FF; the
ECO route's released neighbours moved it by 0.1 ps. The PHY output is
14.6 ps worse than in the base on the same reset-gating path. Of the 61 slew
pins, 25 more than the base's count, several are patch pins (``eco_gate_50``,
``eco_gate_72``, ``eco_gate_9``, ``eco_gate_45``, ``eco_gate_38``) or the
base inverter ``_72429_`` that drives a patch input, which the ECO stage
repaired on global-route estimates only.

The base's sign-off with the shared configuration
-------------------------------------------------

``signoff run signoff/kauri_sched.toml -j 4 --record`` with the base's
settings now in the shared file, on the unchanged build of runs/17::

    SIGNOFF OPEN kauri_sched (not signed off): 25 passed; open: drc, slack, electrical

The figures equal those of runs/17 (setup -67.3 ps, ``phy1_cmd_valid``
-7.4 ps, 36 slew pins at SS, the 6 ``M4.S.2`` markers), and with the four
emptied pending rows gone every miss is listed, so the verdict is OPEN.

The release run
---------------

``make signoff THREADS=10`` in a fresh clone of commit 992644c, placed
where ``signoff lock`` finds the locked files, with ``build/flow`` and ``build/eco`` linked to this build and the
sign-off's output in a folder of its own; 105 minutes, 673 core-minutes.
Make found every stage up to date and went straight to the checks::

    SIGNOFF OPEN kauri_sched (not signed off): 25 passed; open: drc, slack, electrical
    FAIL loop_skew 45.8 ps worst adverse on 864 loop paths of the 3000 worst clk endpoints (738 adverse)
    SIGNOFF OPEN kauri_sched_eco (not signed off): 26 passed; open: drc, slack, electrical
    BUDGET PASS 123 cells added, resized or moved, limit 400
    SCAN PASS 16 chains
    make: *** [Makefile:162: signoff] Error 1

Every figure of both reports equals that of the separate runs above (the
tools' run times aside). Both revisions read OPEN: each miss stands in
``signoff/pending``. The target ends with an error because the project's
loop skew check fails (listed as ``clock_tree_loop_skew``); scan shift,
the four-state run and the targets pass. ``signoff/excerpt.md`` and
``signoff/excerpt_eco.md`` and ``runs/signoff.csv`` come from this run.

Trial: the queue fields on the free clock
-----------------------------------------

The loop skew check of runs/17 put the loop's launch registers 45.8 ps
after the ready flags that capture them, under the per-entry field clock
gates of ``request_queue.sv``. The trial moved all six fields of each entry
to the free clock with a load enable in place of the gate (a copy of commit
dfae52f)::

    -    always_ff @(posedge field_clk) begin
    +    always_ff @(posedge clk) begin
           if (reset) begin
             ...
    -      end else begin
    +      end else if (slot_first[entry]) begin

On the copy, ``signoff run --only lock,design,bench,coverage,mutants``
passed (16 bench items, 3 coverage items, 2 mutant items), so the change is
cycle-exact against the model on every run. It was judged at placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kept RTL (runs/17)
     - Trial
   * - cells at synthesis / logic / buffers / clock gates
     - 72,054 / 63,765 / 8,284 / 589
     - 74,816 / 64,900 / 9,911 / 541
   * - die at 52% starting utilization, against the goal of 38,300 um2
     - 221.40 x 171.18 um, 37,899 um2
     - 222.91 x 172.53 um, 38,459 um2
   * - detailed placement WNS / loop slack (ideal clock)
     - -1.1 ps / +58.0 ps
     - -0.8 ps / +46.7 ps
   * - placement's global route: extra iterations, overflow, time
     - 6, none, 3 min
     - 50, 25 (M2 1, M4 13, M6 11), 53 min
   * - wire length / vias of that route
     - 1,171,876 um / 874,987
     - 1,283,529 um / 1,000,629

The 1,440 load-enable muxes and the buffers on the 48 enables grew the
outline past the goal and overflowed the placement's own global route, the
first class of the closure, so the trial was stopped there and not kept.
Its gain was also bounded: in the base's sign-off (runs/17) the worst
setup paths from other start points are -47.3 ps from
``channel0.entry_other_ready`` (a free-clock flag of the loop itself) and
-51.4 ps from the ``phy0_blocked`` input, so removing the field gates'
skew could take the worst from -67.3 ps to about -51 ps at best.

Trial: the ECO's candidate flag as a flop of its own
----------------------------------------------------

On a copy of commit cfcb7e2, the request queue's hunk of ``eco/rtl.patch``
was changed so that ``act_candidate`` is a register again, loaded with the
OR of the entries' next activate flags (the same vector, under the same
reset, that ``entry_activate_ready`` loads), in place of the OR of the
registered flags::

    +    assign act_candidate_next[issued] = |(entry_activate_next[issued] & entry_allowed);
    ...
    +      act_candidate        <= act_candidate_next[issue];
    -  assign act_candidate   = |entry_activate_ready;

The flag then equals the OR of the registered flags in every cycle, and the
other channel reads a flop across the centre line. On the copy, ``signoff
run signoff/kauri_sched_eco.toml --only design,bench,coverage,mutants``
passed design, bench (16 items), coverage and mutants (2 items). ``make eco-layout`` on the base's final database then
stopped in the patch search, before any layout change::

    eco_patch: ECO net test_mode has no driver and no equal in the base

The two new registers' reset reaches the reset synchronizers' test bypass
muxes, whose ``test_mode`` input is constant in the search's functional
patterns and so has no equal among the base's nets; the patch search did
not map an input port that the patterns hold. On the trial's copy,
``flow/eco_patch.py`` then mapped an input port of the ECO netlist to the
base's port of the same name (ports are frozen), and a second
``make eco-layout`` passed that point::

    eco_patch:   1486 s  round 1: 32768 patterns, 4 patch points, 21794 gates (880 for point,
                         20479 for register), 7416 rare nets, 0 endpoints copied whole, 0 still differ
    eco_patch:   2274 s  round 1: 1683 reuses refuted by z3, 7414 patterns that set rare nets

The search found no base net equal to the new registers' next state and
copied their fan-in, 20,479 gates, fifty times the 400-cell budget; it was
still in its first round after more than 3,000 s, past its 2,700 s limit,
when it was stopped for the release. The OR of the entries' next activate
flags exists in the base only as the flags' own D inputs, which the search
did not prove equal within its proof time. The trial has no layout or
timing, and neither change was kept. A patch for this RTL would have to
name those D nets as reuse candidates directly.

Not run
-------

A rebuild from an empty build folder; the base's stages, which were up to
date; ``make eco-timing``; the first trial's clock tree and global route;
the second trial's layout.
