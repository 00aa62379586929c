Fourth pass on the spaced floorplan
===================================

This run builds the fourth pass again on the floorplan of commit e65d474,
whose stacked data macros stand 0.48 um apart, and routes it to the end. The
stages up to the detailed route ran with the flow files of commit fec5011 and
the synthesis of runs/13 (72,054 cells), on 12 threads to the global route
and 13 for the detailed route.

Clock balance on the new floorplan
----------------------------------

The first tree on the floorplan of commit e65d474 came out worse than the
same flow's tree on the abutted floorplan. ``flow/clock_balance.tcl`` moved
68 late gated trees up the free-running tree, nine of the queue's field gates
onto one trunk buffer (``clkbuf_4_2__f_clk``, 204 ps). The added load made
that buffer and its whole subtree later, so the round after the moves read
the latest register at 448 ps against a 386 ps start and a 325 ps target::

    balance: before: 10043 flops on clk, arrival 259.5 to 386.1 ps, 2nd to 98th percentile 265.2 to 358.0 ps
    balance: round 1: 10043 flops on clk, arrival 259.5 to 448.2 ps, 2nd to 98th percentile 266.3 to 432.0 ps

Hold repair then found 1,274 endpoints and was still at -76.5 ps on a queue
entry's scan input after 1,200 steps, so the stage was stopped.

Each free buffer now takes one moved gate at most, and a move after which
the gate's latest group reads later than before is taken back. On the same
placement, 68 gates were moved, 41 of them came back, and 27 stayed:

.. list-table::
   :header-rows: 1

   * - Clock tree, SS ``func``
     - abutted macros (runs/13)
     - spaced macros, first balance
     - spaced macros, one gate a buffer
   * - latest register after balance
     - 397.0 ps
     - 448.2 ps
     - 392.6 ps
   * - 2nd to 98th percentile
     - 310.9 to 378.5 ps
     - 310.7 to 432.0 ps
     - 310.9 to 377.4 ps
   * - gated trees moved, delay cells
     - 65, 696
     - 68, 638
     - 27, 556
   * - hold buffers in the tree's repair
     - 119
     - stopped
     - 340
   * - WNS / TNS / loop after repair
     - -44.1 ps / -2.47 ns / -0.9 ps
     - stopped
     - -48.9 ps / -2.11 ns / +9.6 ps

The moves that came back show that moving a gate up the tree mostly makes it
later here: the long wire from an early trunk buffer and the gate's own delay
outweigh the earlier start. The queue entries' lateness is left to a change
of their clocking (see Open).

Stages
------

The spaced floorplan with the corrected balance, built with 12 threads
(``make groute THREADS=12``), at SS in ``func`` (placement and tree on
placement parasitics, global route on its own):

.. list-table::
   :header-rows: 1

   * - Stage
     - abutted macros (runs/13)
     - spaced macros (this run)
   * - detailed placement, WNS / loop
     - -0.5 ps / +54.4 ps
     - -1.1 ps / +58.0 ps
   * - clock tree after repair, WNS / TNS / loop / hold
     - -44.1 ps / -2.47 ns / -0.9 ps / +4.8 ps
     - -48.9 ps / -2.11 ns / +9.6 ps / +5.0 ps
   * - global route after repair, WNS / TNS / loop / hold
     - -62.9 ps / -5.88 ns / -33.3 ps / +5.0 ps
     - -43.0 ps / -3.60 ns / -18.0 ps / +5.0 ps
   * - global route overflow
     - none
     - none
   * - SLVT share after the global route
     - 18.1%
     - 17.8%

Stage times: global placement and its repair 18 minutes, the tree 44 minutes
(its hold repair added 340 buffers against 119), the global route 30 minutes.

Skew on the loop at the tree, ``scripts/clock_tree_report.tcl`` with
placement parasitics::

    INFO register_skew clk 109.5 ps at the registers, limit -
    FAIL loop_skew 53.0 ps worst adverse on 702 loop paths of the 3000 worst clk endpoints
         (486 adverse), channel0.queue.entry_bank[27]$_DFF_P_/CLK to
         channel0.banks.precharge_timer[21]$_SDFF_PN1_/CLK, limit 20

That is 17.7 ps less than the 70.7 ps of runs/13, and still over the 20 ps
allowance, for the same reason: the queue entries under their field gates.

Failing endpoints at the global route, ``scripts/endpoint_classes.tcl``
(``GLOBAL_ROUTE=1``, one thread, routed again without repair)::

    endpoint_classes: parasitics from global route, 332 failing endpoints
    class     endpoints   worst ps      TNS ps  worst path
    loop             20      -32.0      -226.6  channel0.entry_other_ready[18]$_SDFF_PN0_/QN to channel0.banks.precharge_timer[30]$_SDFF_PN1_/D
    macro            70      -28.2      -711.4  misses/payload[5].channel$_SDFF_PP0_/QN to channel1.lookup/data_way[0].data_memory.memory/wd_in[53]
    port            241      -35.5     -2369.9  phy0_blocked to channel0.queue.entry_activated[11]$_SDFF_PP0_/D
    other             1       -0.2        -0.2  misses/entry_addr[206]$_SDFF_PP0_/QN to channel1.queue.age_row[14].age_pair[20].first_older$_SDFFE_PP0P_/D

The ports are still most of the misses, nearly all from ``phy0_blocked`` and
``phy1_blocked``. The macro class grew from 30 to 70 endpoints, with the miss buffer's write
data into channel 1's data macros at its worst. Why it grew has not been
traced.

Detailed route
--------------

``make droute THREADS=13`` on this global route, unbounded, beside a
two-core job. Violations and time of each router iteration, against the
abutted macros' route of runs/13:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Spaced macros (this run)
     - Minutes
     - Abutted macros (runs/13)
     - Minutes
   * - 0
     - 38,895
     - 38
     - 38,080
     - 41
   * - 1
     - 8,157
     - 49
     - 7,796
     - 60
   * - 2
     - 7,124
     - 43
     - 6,775
     - 47
   * - 3
     - 199
     - 23
     - 198
     - 28
   * - 4
     - 19
     - 6
     - 9
     - 5
   * - 5 and 6
     - 1 and 1
     - 8 and 3
     - 5 and 5
     - under 1
   * - 7
     - 0
     - 5
     - 4, then 4 to iteration 64
     - 2, then 45

The route converged with no violation after its eighth iteration (iteration
7), in 2 h 59 min of wall time with a peak of 38.1 GB, and
``check_antennas`` found nothing (the kit's LEF has no antenna rules). The
four M4 spacing violations of runs/13 at the stacked data macros did not
come back. The global route gave the router slightly more to clear than on
the abutted macros (38,895 against 38,080 after the first iteration), and
iterations 1 to 3 took 20 minutes less.

A final database and GDS were made from the route in a scratch folder with
``flow/finish.tcl`` and ``scripts/stream_gds.py`` (4 minutes together), and
``doc/layout.png`` was drawn from that GDS by ``scripts/route_image.py``.

Timing on the route
-------------------

``flow/route_fix.tcl`` (``make fix THREADS=10``) extracted the route and read,
before any fix::

    route_fix: routed setup -84.9 ps, TNS -10420.7 ps, hold -0.5 ps

That is 8.9 ps better than the abutted macros' route of runs/13 (-93.8 ps)
at a larger TNS (-7.07 ns there). By class, ``scripts/endpoint_classes.tcl``
on the same extracted wiring (two threads)::

    endpoint_classes: parasitics from routed SPEF, 550 failing endpoints
    class     endpoints   worst ps      TNS ps  worst path
    loop            280      -84.9     -6773.0  channel1.queue.entry_bank[15]$_DFF_P_/QN to channel1.entry_access_ready[17]$_SDFF_PN0_/D
    macro             5       -4.8       -11.9  misses/payload[5].channel$_SDFF_PP0_/QN to channel1.lookup/data_way[0].data_memory.memory/wd_in[8]
    port            190      -52.8     -2605.5  phy0_blocked to channel0.queue.entry_activated[11]$_SDFF_PP0_/D
    other            75      -65.6      -964.3  channel1.lookup/insert_bank[2]$_SDFF_PP0_/QN to channel1.entry_access_ready[0]$_SDFF_PN0_/D

and ``scripts/clock_tree_report.tcl`` on it::

    INFO register_skew clk 118.9 ps at the registers, limit -
    FAIL loop_skew 85.7 ps worst adverse on 936 loop paths of the 3000 worst clk endpoints
         (774 adverse), channel1.queue.next[0].entry_next[2].valid_kept$_SDFF_PN0_/CLK to
         channel1.queue.fields[13].field_gate.gate_cell/CLK, limit 20

The loop's worst paths still start at the queue entries' fields under their
clock gates, and the skew that the tree left at 53 ps grew to 86 ps on the
routed clock nets, as on the abutted macros. The routed macro class is small
again (5 endpoints). The fix stage's useful-skew step then went wrong on this route::

    useful_skew: 547 failing registers, 220 later by 127 delay cells, 327 without room
    route_fix: skewed setup -1151.4 ps, TNS -22860.1 ps, hold -30.3 ps

On the abutted macros' route the same step took TNS from -7.07 to -4.60 ns
(runs/13). The step was run again in a session of its own on the same
database and SPEF. There, too, the worst-slack query read -1,151.45 ps after
the step, but ``report_checks`` found no such path: its worst setup path at
SS was still ``channel1.queue.entry_bank[15]`` to
``channel1.entry_access_ready[17]`` at -86.5 ps (-84.9 ps before the step),
FF read +108.0 ps, and no other path group failed. So the worst-slack query
and the path report disagree once the step has split the leaf nets, whose
extracted parasitics are then gone. The repair that follows reads the query,
and its result cannot be trusted until the two agree. The cause has not been
traced further. The slew, hold and setup
repair and the incremental reroute after it were still running when this
record was written, so the stage has no figure after its fixes.

ECO revision's terms from flops
-------------------------------

The functional patch of runs/13 did not close because the ECO revision's
want term and its changed candidate flag needed per-bank summaries over every
queue entry, and the base netlist has no net for them. The ECO revision now
reads both from flops that the base netlist keeps:

- the may-activate flag of a channel is the OR of its entries' registered
  ACT flags, so it is exact and needs no flop of its own;
- the want term is a valid entry whose row-hit bit is clear, with no refresh
  hold, read from the valid and row-hit flops, and it feeds only the priority
  flop;
- both channels read the priority flop itself, so the holder in cycle ``t``
  is the flop's value of cycle ``t - 1``, and priority passes on the holder's
  ACT at the issue select, as for every state flop.

The only new flop is the priority flop. The specification's ECO revision
section, the interface rows, the model and the bench's directed sweep
follow the new rule. A first version that passed priority when the ACT
reached the PHY port let the holder take three ACTs in a row, so channel 1
waited nine cycles with ``t_faw`` 8, and the race checks failed. With the
sweep's old expected cycles, the new RTL failed the directed run, so that
check was seen to fail.

``signoff run signoff/kauri_sched_eco.toml --only bench`` on the patched copy
passed all 16 items, 12 runs, in 628 s on one core (``bench_column_rate_permille`` 1000, ``bench_hit_latency_cycles`` 5). Coverage, mutants and gate-level runs of the
ECO copy were not run.

``flow/eco_patch.py`` got four fixes: a wide OR tree that is almost never 0
is copied gate by gate instead of covered (the cover search hung for tens of
minutes on one), a second patch point with the same values as the first now
has its base nets rewired too, the option ``--prove-reuses`` proves every
reused base net and cover with z3 before use, and the log lists the
endpoints that still differ. On the global-route database of runs/13
(``make eco-layout ... ECO_PATCH_ARGS="--prove-reuses --proof-time 1200"``,
two threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Generic gates
     - ABC
   * - 2
     - 283 (197 for the patch points, 75 for the new register)
     - channel 0 no longer differs; channel 1's ``entry_activate_ready`` do
   * - 3
     - 17,534 (48 endpoints copied whole)
     - stopped after 36 minutes

Channel 1's window for a cycle with its own command is folded into per-bank
gates in the base netlist: several OA31 cells rebuild the window OR from its
inputs instead of reading the net that the patch rewires. The second-chance
search stopped its walk through an endpoint's fan-in at the first net behind a
rewired point, and every path to those gates passes such a net. The walk now
goes on through them, while nets behind the points still never become points.
Run on its own with the same arguments as ``flow/eco.tcl``
(``--prove-reuses --proof-time 1200 --time-limit 2700``) on the same netlist:

.. list-table::
   :header-rows: 1

   * - Round
     - Seconds
     - Patch points
     - Generic gates
     - Result
   * - 1
     - 155
     - 4
     - 1,034
     - 487 reuses refuted by z3
   * - 2
     - 449
     - 4
     - 295
     - ABC: 48 of channel 1's ``entry_activate_ready`` differ
   * - 3
     - 803
     - 18
     - 314
     - 61 reuses refuted
   * - 4
     - 2,262
     - 12
     - 10,454 (8 endpoints copied whole)
     - 1,688 reuses refuted
   * - 5
     - 2,703
     - 10
     - 285 (205 for the points, 70 for the register)
     - ABC proves all 97 endpoints equal in 72 s

The patch maps to 136 cells and the priority register, rewires 54 pins and
removes 16 base gates whose loads it took over. The six new points are
channel 1's per-bank activate-ready gates. The run took 2,779 s and 6.6 GB.
Round 4's detour, in which six of round 3's points were lost, is not
explained, and the rounds can differ between runs, probably because Python's
string hashing is seeded per process. ``make eco-layout`` (placement, repair,
incremental route and the count against 400 cells) has not run with it, and
the patch has to be worked out again on the base's final database.

Slew repair after the route
---------------------------

The sign-off slack run of runs/13 found 1,285 pins over the Liberty's 320 ps
at SS and the scan enable's pins at the queue's clock gates over it at TT and
FF. The flow's last design repair is at the global route, and the SDC's case
analysis hides the scan enable and test mode nets from it. ``flow/route_fix.tcl``
now runs ``repair_design`` with a 10% slew and load margin on the extracted
wiring, with that case analysis lifted for the step, ahead of its hold and
setup repair. It has not run yet.

Open
----

- The loop's launch registers, the queue entries' fields, still hang below
  per-entry clock gates. A trial of the RTL that moves the fields to the
  free-running clock with a load enable, and that keeps the ``blocked``
  select as a kit cell in front of each state flop, passed the bench, the
  coverage and the mutant checks and synthesized to 78,219 cells against
  72,054. It has not been placed, and it is not in this commit.
- The post-route fixes, the final database, the views and a whole sign-off
  run of this route have not run.
