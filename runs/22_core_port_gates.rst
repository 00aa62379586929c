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

What failed and what was not run
--------------------------------

- Hold at FF misses by 1.14 ps on three endpoints, new in this layout, and
  the DRC check finds 4 ``M4.W.5`` markers at the south edge and 14
  ``M4.S.2`` markers where runs/21 had six; none of these markers has been
  read out yet.
- The ECO revision was not made again on this base. ``make eco-gds
  eco-views`` stopped in its patch step: the generic netlist of the ECO copy
  (``flow/eco_generic.tcl``) merged the five port gates into one, so the
  base's gate registers had no match in it::

      eco_patch: base endpoints missing from the ECO netlist: [('register', 'l2_gate0.sync_stage[0]'), ...]

  The generic script now keeps the gates' flops as the synthesis script
  does. Run again with it, the patch step matched the base's registers and
  had reached its fourth round (7 patch points, 314 gates, none differing)
  after 1,057 s when the session's runs ended; so the ECO layout, its
  sign-off, ``make eco-budget`` and ``make eco-scan-sim`` on this base are
  open. The ECO revision's RTL and bench at 21b2f90 pass (see above).
- The own checks ``scan-sim``, ``clock-tree`` and ``targets`` were not run on
  this layout, and the layout picture is still that of runs/21.
- CI (``.ci/run`` on a clean clone of 21b2f90 with an empty HOME) passed in
  2,154 s, run beside the base's detailed route.
