Shift constraints for presetn, and an ECO route that clears the new cells' pins
==============================================================================

Two faults of runs/20 are mended here. The shift constraints timed
``presetn`` on ``pclk`` only, while in test mode it now reaches the core
logic's registers through the cold-reset bypass; and the ECO revision's
held-wire route left M2 shorts on the pins of the scan flop that its patch
added. The shift constraints are an input of the tree stage, so the base was
laid out again from the tree (commit 7a01cac), with the RTL, synthesis and
placement of runs/20, and the ECO revision was made again on the new final
database with the ECO flow of commit 6ddb9aa. Threads: 12 for the base, 6 for
the ECO revision, ``-j 6`` and ``-j 8`` for the two sign-offs, run side by
side.

Shift constraints
-----------------

Commit 7a01cac timed ``presetn`` on the scan strobe of ``clk`` as well as of
``pclk`` and cut each launch from the other clock's registers. Its sign-off
met shift setup and recovery, but the crossing check then failed::

    fail crossings/shift: clk to pclk: no bound on the paths to apb/prdata[0]$_SDFF_PP0_/D,
         apb/prdata[10]$_SDFF_PP0_/D and 113 more; pclk to clk: no bound on the paths to
         channel0.lookup/combine_dirty$_SDFFE_PP0P_/D, channel0.lookup/combine_gate.gate_cell/ENA
         and 4706 more

Commit 8049ab4 bounds those paths at one shift period (10 ns) with
``set_max_delay -ignore_clock_latency`` through ``presetn`` instead of cutting
them, since the tester holds ``presetn`` for the whole shift; the hold side
stays cut, as for every path between the domains. The two constraint files
differ only in exceptions on setup-type checks, and the tree stage repairs
hold only in shift mode. The stage's shift hold step (``flow/shift_hold.tcl``),
run again with the new file on the same input database, wrote a database
identical byte for byte to the one built with 7a01cac (``cmp``). ``make
finish`` at 8049ab4 then reran the whole tree stage, whose stamp had changed;
see the end of this record.

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - Stage, at SS in ``func``
     - runs/20
     - This run
   * - clock tree after repair, WNS / TNS / loop / hold
     - -55.7 ps / -2.49 ns / +10.8 ps / +5.0 ps
     - the same; the shift step inserted 2 hold buffers
   * - global route after repair, WNS / TNS / loop, overflow
     - -45.0 ps / -4.37 ns / -24.6 ps, none
     - -43.6 ps / -4.33 ns / -35.3 ps, none
   * - detailed route, violations after each iteration
     - 39,926 / 8,359 / 6,795 / 328 / 4 / 0
     - 40,244 / 8,284 / 7,104 / 260 / 4 / 1 / 1 / 0 (4,500 s, 37.0 GB on 12 threads)
   * - routed, before the flavour fixes: WNS / TNS / hold / pins over slew
     - -64.3 ps / -14.06 ns / -0.1 ps / 186
     - -81.8 ps / -15.80 ns / -4.8 ps / 207
   * - after the flavour fixes
     - -64.4 ps / -9.42 ns / +0.7 ps / 39 (782, 30 and 2 swaps)
     - -82.0 ps / -9.50 ns / +0.4 ps / 74 (745 setup, 29 slew and 5 hold swaps)

The loop's worst endpoint is the same as in runs/20,
``channel0.entry_access_ready[16]``, and it misses by 18 ps more; the next
endpoint misses by 60.5 ps, and the total is about the same. The route's
slew misses nearly doubled. Both come from a different route of the same
placement, not from a change of logic; no stage of this run was changed to
move them.

``signoff run signoff/kauri_sched.toml -j 6 --record`` on this build at
commit 8049ab4, 31 minutes::

    SIGNOFF FAIL kauri_sched (not signed off): 25 passed; failed: slack; open: drc, electrical
    fail pending/setup/shift/*: nothing fails under the pending row ...: remove the row
    fail pending/recovery/shift/*: nothing fails under the pending row ...: remove the row
    fail setup/func/SS: -0.082039 ns, channel0.queue.entry_bank[1]$_DFF_P_/QN to
         channel0.entry_access_ready[16]$_SDFF_PP0_/D; 508 of 21873 endpoints miss, by 9.244 ns in all
    fail slew/func/SS: 74 pins over; worst _55010_/B2 0.3744 ns (at most 0.32)
    fail capacitance/func/TT: 1 pins over; worst _46238_/Y 23.27 fF (at most 23.04)
    fail capacitance/func/FF: 1 pins over; worst _46238_/Y 23.82 fF (at most 23.04)
    fail rule/M4.S.2: 6

The project's own checks, run as ``make -o build/flow/10_final.odb -o
build/flow/final/kauri_sched_SS.lib -o build/flow/4_scan.odb CHECK`` (see
the end of this record): ``scan-sim`` passes through all 16 chains,
``xprop-sim`` passes, ``targets`` passes (outline 1.291, 52.3% at the start,
SLVT 22.5% of 76,658 cells, nothing above M7), and ``clock-tree`` fails on
the loop skew at 42.7 ps, ``channel0.queue.entry_bank[1]`` to
``channel0.entry_access_ready[2]``, register to register (222.4 ps in
runs/20, on a clock gate's clock pin); the spread over all registers is
145.3 ps.

Shift setup and recovery now pass, and so does the crossing check
(``constrained``, 19 of 19). The two shift rows of ``signoff/pending`` are
removed, and the setup, slew and capacitance rows carry this run's figures.
The capacitance pin is now within its limit at SS. Hold is met at every
corner in both modes (worst +0.40 ps); routing, LVS, IR drop and power
(63.95 mW) pass. The same run at commit 7a01cac, before the bound, read 24
passed with ``constrained`` failed as above.

ECO revision
------------

In runs/20 the routing and LVS checks found three M2 shorts and four
end-of-line markers at the scan flop ``channel1.banks.holds_priority`` that
the patch placed at the centre line. Read in the ECO database: the flop's
``D``, ``SI`` and ``SE`` pins have M2 shapes (``SDFHx1``), the flop was
placed where fill stood under two base wires, ``_00319_`` at y = 45.477 um
and ``_17903_`` at y = 45.405 um, and both kept their wires through the
route, which holds every base wire as a fixed shape. The router reported
nothing there: the cell's pin and the held wire are both fixed shapes to it.
``flow/eco.tcl`` (commit 6ddb9aa) now takes the wire off every base net
with a shape within 0.15 um of a new cell's pin or obstruction above M1,
other than that cell's pin on the same net, and the route draws it again
with the patch. On this base the search found 9 such nets for the new flop
and none for the repair buffers; it takes a few seconds.

The patch closed in round 2 as before, with 116 cells, one register and one
removed cell (``_78698_``), and repair added two buffers (118 added in the
stage's budget count). The patch differs from the 120 cells of runs/20 on
the same netlists; the search's proofs run with time-outs (README, Known
weaknesses). The route's first round held every base wire and ended on 72
violations after three iterations (799 / 263 / 195 / 72); the second
released 78 nets named by them and ended with none (597 s of route). The
stage took 1,345 s and 15.5 GB.

``signoff run signoff/kauri_sched_eco.toml -j 8 --record`` at commit
8049ab4, 41 minutes::

    SIGNOFF FAIL kauri_sched_eco (not signed off): 24 passed; failed: routing, lvs, slack; open: drc, electrical
    fail pending/shorts: nothing fails under the pending row kauri_sched_eco:lvs:shorts: remove the row
    fail pending/*: nothing fails under the pending row kauri_sched_eco:routing:*: remove the row
    fail setup/func/SS: -0.44007 ns, channel0.entry_activate_ready[15]$_SDFF_PP0_/QN to
         channel1.entry_other_ready[6]$_SDFF_PP0_/D; 755 of 21875 endpoints miss, by 38.81 ns in all
    fail output_setup/func/SS: -0.059175 ns, core_reset_sync.sync_stage[1]$_DFF_PN0_/QN to phy1_cmd_bank[1]
    fail slew/func/SS: 89 pins over; worst _55010_/B2 0.3745 ns (at most 0.32)
    fail capacitance/func/TT and FF: _46238_/Y, as the base

``make eco-budget`` on the final database: 118 cells added, resized or
moved, of 400. ``make eco-scan-sim``: all 16 chains shift, the new register
in its chain.

The routing and LVS checks pass on the ECO layout; they failed only on their
pending rows, which are removed, as are the two shift rows. ``frozen`` passes
(7 of 7) with the removed cell that the list already named. The setup miss
on the cross-channel candidate path is 31 ps worse than in runs/20 (it comes
from the ECO RTL, see the README), and the slew misses follow the base's.

Tree stage at 8049ab4
---------------------

After both sign-offs, ``make finish gds views THREADS=12`` at commit
8049ab4 reran the tree stage, since its constraint input had changed. Its
database holds the same cells, masters, places, orientations, connections
and net attributes (non-default rules, dont_touch, guides) as the build's,
read out of both through OpenROAD, but 2,227 of its 44,536,712 bytes differ
from the build's; what they hold was not traced. Because the stages' stamps
hash their inputs' content, the global route then started again, and the run
was stopped there: a new route would not have finished, with both sign-offs,
before this record. The layout judged above is therefore the build of commit
7a01cac, and ``make`` at a later commit lays out the base again from the
tree. The own checks and the ECO revision's budget and scan runs were run on
that build by naming its databases to ``make -o``.
