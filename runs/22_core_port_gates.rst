Core port gates, laid out again from synthesis
==============================================

Commit 21b2f90 closes every core port from the instant ``rst_n`` falls to
the edge at which the core logic leaves its reset (specification, Clocks and
resets). Before it, the ports followed the core reset synchronizer while the
logic took its reset two flops later and held it for a further edge, and the
two disagreed at both ends:

- after every core reset, power-up included, ``fill_rsp_ready`` was high at
  the three edges at which the logic still took its reset, so a fill
  response offered there was taken and dropped;
- a pulse of ``rst_n`` that no edge of ``clk`` sees released the
  synchronizer before the logic's reset acted, at the third edge after the
  fall: the ports showed the logic's update of the second edge (commands and
  completions of requests that L2 treats as lost), a request offered at the
  third edge was taken and dropped, and the fill request port handed out a
  fill read whose miss-buffer entry the reset then dropped.

Each group of ports (each L2 channel, each PHY channel, the fill ports) now
has its own gate, ``rtl/port_gate.sv``: three flops cleared by ``rst_n`` that
delay the synchronizer output, so that each gate equals the synchronizer
output and the inverse of the logic's reset together. The inputs' valids into
the logic take the same gates. A fill read is withheld while the fill gate is
closed, and a write-back, as before, only while the logic is in reset.

Function
--------

The bench's new runs, ``test=reset_edges`` and ``test=reset_pulse``, were
first run on the RTL of commit 8e570af with the new bench and the earlier
reference model (a scratch worktree, ``signoff run --only bench``): all three
runs that name them failed at cycle 33, at power-up::

    BENCH FAIL reset_pulse, cycle 33, phase reset: the core ports are closed
    and the logic takes its reset at this edge, but they show fill_rsp_ready

With ``+keep_going``, ``test=reset_pulse`` on that RTL went on to 281 faults,
among them, for a pulse 200 ps after an edge lasting 100 ps::

    BENCH FAIL reset_pulse, cycle 641, ...: a fill read is still offered just after rst_n fell
    BENCH FAIL reset_pulse, cycle 643, ...: edge 3 after rst_n fell, with the logic in reset,
         shows phy_cmd_valid 11 l2_cpl_valid 10
    BENCH FAIL scoreboard, channel 1, cycle 643: completion of id 54, which is not outstanding

On commit 21b2f90: ``signoff run --only bench,coverage,mutants -j 4``, bench
16 of 16, coverage 3 of 3, mutants 2 of 2, with the four survivors that the
README lists; the ECO revision's bench (``make eco-sources``, then
``signoff run signoff/kauri_sched_eco.toml --only bench,coverage,mutants``),
16 of 16, 3 of 3 and 2 of 2 with the same four survivors. The three reset runs
also pass at ``QUEUE_DEPTH`` 48, on a scratch build whose RTL, model and bench
package were copied with the depth changed; the sign-off's bench runs depth 24
only.

Base layout
-----------

``make finish gds views THREADS=10`` at commit 21b2f90 laid the base out
from synthesis (72,069 cells at synthesis; the five gates keep their own
flops). Stage figures at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
   * - detailed placement, WNS / loop
     - +6.3 ps / +41.3 ps
   * - clock tree after repair, WNS / TNS / loop
     - -29.6 ps / -2.12 ns / +25.3 ps (1,094 hold buffers)
   * - global route after repair, WNS / TNS / loop / hold, overflow
     - -76.7 ps / -5.41 ns / -16.1 ps / +5.0 ps, none
   * - detailed route, violations after iterations 0 / 1 / 2 / ... / last
     - 38,920 / 8,883 / 7,869 / ... / 4 / 4 / 0 (10,840 s, 36.0 GB on 10 threads)
   * - routed, before / after the flavour fixes: WNS / TNS / hold / pins over slew
     - -83.1 ps / -12.16 ns / -5.4 ps / 149; -83.1 ps / -8.42 ns / -1.1 ps / 39
       (700 setup, 21 slew and 17 hold swaps)

The worst path from global route on is the input ``phy1_blocked`` into
``channel1.entry_access_ready[4]``, through an ``OR3x1`` of 146 ps; the
detailed route took 2.4 times as long as in runs/21 on two fewer threads.

``signoff run signoff/kauri_sched.toml -j 6 --record`` at commit 21b2f90,
60 minutes, beside the ECO stage::

    SIGNOFF FAIL kauri_sched (not signed off): 25 passed; failed: drc, slack; open: electrical
    fail hold/func/FF: -0.00114 ns, channel1.lookup/new_tag[59]$_SDFF_PP0_/QN to
         channel1.lookup/tag_memory.memory/wd_in[110]; 3 of 21881 endpoints miss (shift the same)
    fail setup/func/SS: -0.082153 ns, phy1_blocked to channel1.entry_access_ready[4]$_SDFF_PP0_/D;
         403 of 21888 endpoints miss, by 8.188 ns in all
    fail rule/M4.W.5: 4 at (161.97, 3.90), (161.97, 4.86), (161.95, 4.86) and 1 more
    fail rule/M4.S.2: 14 at (30.91, 84.59), (30.94, 84.59), (30.91, 161.96) and 11 more
    fail slew/func/SS: 39 pins over; worst _52640_/A2 0.412 ns (shift the same)
    fail capacitance/func/FF: 1 pins over; worst _46941_/Y 23.53 fF (shift the same)

The reset gating of the outputs: ``output_setup/func/SS`` passes at
+15.7 ps, worst ``core_reset_held`` to ``fill_req_write``; in runs/21 the
base met it at +8.7 ps from ``core_reset_sync.sync_stage[1]`` through a tree
of about 100 loads, and the ECO revision missed it at -59.2 ps on
``phy1_cmd_bank[1]``. Setup WNS is -82.2 ps against -82.0 ps in runs/21 and
-67.3 ps in runs/18, with fewer failing endpoints (403 against 508) and less
TNS (-8.19 against -9.24 ns). ``make xprop-sim`` at 21b2f90 passes.

Base, own checks and read-outs
------------------------------

Own checks on the base layout, each with ``make -o`` naming the build's
databases so that nothing was laid out again: ``make scan-sim`` passes
(16 chains, no wrong or unknown bit); ``make targets`` passes (outline
221.40 x 171.18 um, aspect 1.293, 52.4% at the start, SLVT 19.9% of 78,003
cells, nothing above M7); ``make clock-tree`` fails on the loop skew,
22.9 ps worst adverse on 937 loop paths, ``channel0.entry_other_ready[5]``
to ``channel0.queue.entry_row_hit[17]``, against 20 ps (42.7 ps in
runs/21); register spread 85.9 ps.

The base's remaining misses, read out on this layout:

- The 4 ``M4.W.5`` markers are the unloaded read-data pins
  ``rdata_out[17]`` and ``rdata_out[27]`` of channel 1's register file,
  24 nm squares on M4 at its west edge (x 161.946 um). The finish stage
  lengthens such pins with stubs (``flow/pin_stubs.tcl``) but found no room
  for these two: the routed nets ``_41938_`` and ``_00360_`` end on M4 with
  an M4-M5 via 55 nm from the macro edge on the same tracks, and the finish
  log lists both.
- All 14 ``M4.S.2`` markers lie at x 30.91 and 30.94 um, 24 and 48 nm
  inside the west edge of channel 0's two west data macros, where the kit's
  fakeram abstracts put read-data pins 24 nm from their M4 supply strips:
  the same kind as the six markers of runs/16 to runs/21, in other sampled
  windows.
- The FF hold miss of -1.14 ps into ``wd_in[110]`` of channel 1's tag
  macro: the fix stage read the same figure, and its second hold round found
  no cell left to slow on those paths.

With the pending rows updated to these read-outs, ``signoff run
signoff/kauri_sched.toml -j 5 --record`` at aa74560 on the same build read::

    SIGNOFF OPEN kauri_sched (not signed off): 25 passed; open: drc, slack, electrical

with the figures of the run at 21b2f90 above.

ECO revision
------------

``make eco-gds eco-views THREADS=10`` at 597d6bd (the ECO flow of 13aeab0,
whose generic synthesis keeps the port gates' flops) on the base above:

- Patch: 4 rounds, proved by ABC, 1,144 s; 168 cells added, one of them a
  register (``channel1.banks.holds_priority``), 16 removed; the repair added
  4 buffers, so the stage's budget count is 172 of 400. The whole ECO stage
  took 1,482 s.
- Route, in rounds from the placed database with the nets named by the last
  round's markers released (``flow/eco_route_rounds.sh``): round 1 (3
  iterations) ended on 216 violations, round 2 (224 nets released, 8
  iterations) on 52, round 3 (247 released, 8 iterations) on 63, and round 4
  (268 released, unbounded) on 0 after 29 iterations. Rounds 2 and 3 left
  nearly all their markers, M2 shorts and end-of-line markers, in one spot
  at x 40 to 50 um, y 20 to 27 um, where the legalizer had packed six OR4
  and OR5 gates of the patch's OR tree over channel 0's activate flags into
  former fill within 1.6 x 0.8 um. The route took 7,449 s and 19.1 GB; in
  runs/21 a patch of 116 cells routed clean in its second round.
- A trial of the ECO stage with two free sites kept on either side of each
  patch and repair cell spread that cluster (153 cells padded), but its
  route was stopped in its first round when the unpadded fourth round
  ended clean, so whether padding routes in fewer rounds is open, and the
  flow does not pad.
- ``make eco-budget``: 172 added, 0 resized, 0 moved, 16 removed, pass
  against 400. ``make eco-scan-sim``: 16 chains pass, with the new register
  in its chain.

A first ``signoff run signoff/kauri_sched_eco.toml -j 10 --record`` at
766bdd6 could not run size, equiv and gatesim, since no synthesis of the ECO
RTL existed (``make eco-gds`` needs only its generic netlist, and ``make
signoff`` did not ask for ``eco-synth``); its frozen check failed on the
list of removed cells, which still named the patch of runs/21; and slack
failed on the base's hold miss, not yet on the ECO revision's pending list,
and on the output-gating row, under which nothing failed any more. Its setup
read -263.6 ps on 643 of 21,890 endpoints, 49 pins were over slew, and the
DRC markers were the base's. It was stopped before its last checks. With
``make eco-synth`` run, the exceptions taken from this patch's report and
the pending rows updated (360cbb9), the whole run at 360cbb9::

    SIGNOFF OPEN kauri_sched_eco (not signed off): 26 passed; open: drc, slack, electrical
    open setup/func/SS: -0.26356 ns, channel0.entry_activate_ready[10] to
         channel1.entry_other_ready[22]$_SDFF_PP0_/D; 643 of 21890 endpoints miss, by 28.15 ns in all
    open hold/func/FF: -0.00114 ns, channel1.lookup/new_tag[59]$_SDFF_PP0_/QN to
         channel1.lookup/tag_memory.memory/wd_in[110]; 3 of 21883 endpoints miss (shift the same)
    open slew/func/SS: 49 pins over; worst _52640_/A2 0.417 ns (shift the same)
    open capacitance/func/FF: 1 pins over; worst _46941_/Y 23.47 fF (shift the same)
    open rule/M4.S.2: 14 and rule/M4.W.5: 4, the base's markers
    pass output_setup/func/SS: 0.003332 ns, core_reset_held$_DFF_P_/QN to fill_req_write

Frozen, routing and LVS pass; power 64.09 mW; the same four mutant
survivors as the base. Setup of the ECO revision is -263.6 ps against
-440.1 ps in runs/21 and -341.7 ps in runs/18, each with a patch of its
own, on the same cross-channel candidate path. The outputs' reset gating,
which the ECO revision missed by 59.2 ps on ``phy1_cmd_bank[1]`` in runs/21
(-22.0 ps in runs/18), meets at +3.3 ps, worst ``core_reset_held`` to
``fill_req_write``. The port gates give each group of outputs a gating flop
of its own near its pins, where in runs/21 the synchronizer output fanned
out to all of them through a tree of about 100 loads; that is the likely
reason, not traced path by path. ``make gds views eco-gds eco-views
eco-synth`` at 360cbb9 on this build finds every stage up to date.

CI
--

``.ci/run`` on a clean clone of 21b2f90 with an empty ``HOME`` passed in
2,154 s, run beside the base's detailed route. ``.ci/run`` on a clean clone of 360cbb9
with an empty ``HOME`` passed in 2,176 s (function part 1,352 s, flow through
placement 1,966 s, early check 208 s), beside the ECO sign-off on 10 cores.
