Bounded detailed route of the third pass and the first whole sign-off run
=========================================================================

This run took the third pass of runs/09 (the RTL of commit a9c1a09 with the
``flow/cts.tcl`` of commit a4b76b3; its global-route database is groute_05)
through detailed routing, finishing and GDS, and ran the whole sign-off on
it in both modes.

Unbounded detailed route
------------------------

Detailed routing ran on 15 threads from ``8_groute.odb``. Each pass of the
router over the die took about an hour, and from the second pass on it no
longer cleared violations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 42.8 min
     - 76,200
   * - 1
     - 60.6 min
     - 32,218
   * - 2
     - 57.3 min
     - 31,570
   * - 3
     - stopped at 20% after 9.6 min
     -

The counts are the router's own after each iteration (DRT-0199). Memory
peaked at 39.0 GB. The violations after iteration 2, by layer, from the
router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    766      0    637      0     64      0     19      0
    EOL                  0   2094      0    866      0    698      0    168      0     23      0      0
    Metal Spacing      136    851      0   2356      0    610      0    150      0     21      0      0
    Recheck              3    223      0    191      0     25      0      1      0      0      0      0
    Short                0   2764    159   1483     27   1168     33    205      6     84      2      2
    eolKeepOut           0   8379      0   2741      0   3671      0    806      0    117      0      0

Iteration 2 cleared 2% of what iteration 1 left, so the route would not have
converged in the hours left, and the router writes nothing until it ends. It
was stopped 2 hours 55 minutes in. The cause is not settled. Most
violations are end-of-line keep-outs and shorts on M2 to M4. Global route
leaves the router 85% of every layer's tracks (an adjustment of 0.15, set in
runs/08 to clear the south-east corner's overflow), and the first pass's
density map (runs/09) put the lookup region near its limit; neither has been
tried as the cause.

Bounded detailed route
----------------------

``flow/droute.tcl`` now takes ``END_ITERATION`` (``DROUTE_END_ITERATION`` in
the Makefile, part of the stage's stamp). With it the route is a trial: the
router stops after that iteration, the violations that are left are counted
and written, and the database goes on to finishing and sign-off, whose DRC
and LVS judge them. Without it the stage still stops on any violation. The
router counts from 0 and stops after the iteration named, so
``DROUTE_END_ITERATION=1`` gives iterations 0 and 1.

The third pass was routed again with ``make gds DROUTE_END_ITERATION=1`` on
14 threads, from the same global-route database, beside a 3-thread run of
runs/11. The router repeated the unbounded run's counts: 76,200 violations
after iteration 0 (48.5 min) and 32,218 after iteration 1 (65.1 min). The
stage took 1 hour 59 minutes and 38.4 GB. The violation report that it
writes lists 26,461 entries, which the stage passed on::

    droute: route bounded at 1 iterations, 26461 routing violations passed on

Finishing (fill, database, DEF, netlist, SDC) took 102 s and 2.9 GB, and the
GDS stream about a minute: a 191 MB GDS.

Whole sign-off
--------------

``signoff run signoff/kauri_sched.toml --record -j 13`` ran on the build of
commit 0ea6d59 (``build/flow/final``) in both modes and took about an hour, the
routing check the longest (3,247 s). Its verdict::

    SIGNOFF FAIL kauri_sched (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/excerpt.md`` holds the verdict, the check table and every slack,
DRC, LVS, IR and power item, written by ``scripts/signoff_excerpt.py`` from
the run's report. Slack per mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - -162.6 / -17.6
     - +48.7 / -11.8
     - +100.5 / -8.5
   * - shift
     - +1,007.3 / -32.7 (removal)
     - +1,087.3 / -23.8 (removal)
     - +1,131.8 / -23.4 (removal)

At SS in ``func`` 1,629 of 21,861 endpoints miss, by 57.25 ns in all; the
worst path runs from ``channel0.queue.entry_bank[34]`` to
``channel0.entry_other_ready[18]``, inside the command-selection loop. The
extracted WNS is 49 ps worse than the global route's -113.4 ps.

Other findings:

- IR drop, fed at the M9 block pins: VDD 2.91% (18.4 mV) and VSS 2.47%
  (15.5 mV), both at channel 0's queue payload macro, within 3%.
- Power on ``test=workload`` at SS in ``func``: 62.4 mW, of which 51.0 mW in
  the macros at the specification's macro powers, 3.9 mW clock, 3.0 mW
  leakage; 100% of pins annotated.
- Clock slew at TT: 160.5 ps against 60 ps on 3,335 of 10,246 clock pins, the
  registers that a clock gate drives alone since the third pass's tree.
- Slew at SS: 1,162 pins over 0.32 ns, the worst 1.44 ns on the core reset
  synchronizer's set pins.
- Hold: 4 to 8 endpoints from ``scan_in[5]`` by up to 17.6 ps, and removal
  in ``shift`` from ``presetn`` by up to 32.7 ps.
- Routing, LVS and DRC see the bounded route's violations: 5,570 shorts in
  the routing check, 1,146 shorts and no opens in LVS, 2,059 DRC markers in
  the 83 of 414 windows the deck ran on. The SRAM pin markers of runs/09
  (M4.W.5, M4.S.2) now lie among the route's own markers near x 160 um, and
  were not told apart.
- Passed: function, coverage (99.47% lines, 98.86% branches), mutants,
  gate-level simulation, equivalence, structure, crossings, placement,
  macros, grid, corners, parasitics, constraints.

The project's own checks on the same build:

- ``make scan-sim``: ``SCAN PASS 16 chains``, 0 wrong and 0 unknown bits.
- ``make xprop-sim``: passes.
- ``make targets``: outline 221.40 x 171.18 um (1.293), 52.4% at the start,
  SLVT 7.9% of 75,620 cells, 76,508 routed nets with none above M7. Its
  first run crashed with a double free in the routing-layer part, which had
  never met a routed database; one wire decoder now serves every net.
- ``make clock-tree``: fails, register skew 154.1 ps against 20 ps. It reads
  the database without the routed parasitics, so the figure is the tree
  stage's; the sign-off's own skew figure is 113.5 ps.
- ``make views``: Liberty, SPEF and LEF for SS, FF and TT were written.

The routed picture (``doc/layout.png``) is drawn from the GDS by
``scripts/route_image.py``.
