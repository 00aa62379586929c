Routing at its cause
====================

The detailed route of runs/10 stopped clearing violations after its second
iteration, at about an hour an iteration on 15 threads. This run maps where
the violations lie, finds why, and changes placement, the global route and
the clock tree for the fourth pass.

Where the violations lie
------------------------

``scripts/violation_map.py`` counts the router's markers in the 10 um bins of
``scripts/density_map.tcl``. After the bounded route's second iteration
(26,461 markers in the final report of runs/10), the south band holds nearly
all of them, while the lookup region between the macro fields, the densest
part of the die, holds few. Markers (top) against standard-cell area in
percent after the global route (bottom), for the rows of the south band::

    markers   x:  60   70   80   90  100 ... 140  150  160  170  180  190
    y 50         269  414   52   19   13     130  450  376  221   49  463
    y 40         863 1274  753  405   18     241 1052  866  574   88   69
    y 30         537 1189 1052  903   38     125  722  439  344  255  153
    y 20         208  396  269  172   15      25   32   40  192  211  105

    density   x:  60   70   80   90  100 ... 140  150  160  170  180  190
    y 50          56   50   38   41   52      43   42   42   44   44   42
    y 40          48   44   42   41   51      41   41   41   38   45   50
    y 30          40   42   40   39   46      45   41   42   40   42   40
    y 20          46   38   39   40   43      50   51   39   41   41   40

The worst bins lie on channel 0's and channel 1's queues at 38 to 56% of
cell area, whereas the lookup bins at 55 to 68% held 20 to 65 markers each.
So the cause is the queues' wiring, not their cell area. Each queue compares
every entry with every other and with the bank state, and its logic is made
of small many-input cells. Most markers are M2 to M4 end-of-line keep-outs
and shorts (M2: 5,891 keep-outs, 3,019 shorts, 2,234 end-of-line spacings).

The global route at a flat 0.15 adjustment had put the wiring on the lowest
layers. It used 48.9% of M2, 44.8% of M3 and 36.3% of M4, but 16.8% of M5,
20.7% of M6 and 2.5% of M7, so the router met the queues' wiring where the
cells' pins and the M2 rails already take most of the room. The placement
never saw the problem, because it ran without any adjustment, and its
routability mode added no inflation (``GPL-1012 ... 0.00``).

Trials on the balanced tree
---------------------------

The balanced tree of runs/11 (``7_cts.odb`` of cts_05) was routed globally
with three sets of adjustments, without repair (``openroad -threads 4``):

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 / M5-M7
     - Extra iterations
     - Wirelength
     - WNS before repair
     - Use of M2 / M5 / M7
   * - 0.25 flat (the kit's)
     - 3
     - 1,098,117 um
     - -136.4 ps
     - 51.8% / 23.1% / 5.8%
   * - 0.5 / 0.4 / 0.3 / 0.15
     - 11
     - 1,148,992 um
     - -217.6 ps
     - 55.9% / 31.1% / 10.7%

The second set moved wiring up, but on an unchanged placement the global
router had to detour around the queues for it, and the loop lost 80 ps. The
first set was taken into the router for one partial iteration on 8 threads:
it had 13,924 markers at 30% and 28,100 at 60% of the first iteration,
against 18,461 and 37,416 for the 0.15 route of runs/09. That is a quarter
fewer, not a cure, and the trial was stopped at 70%.

Changes for the fourth pass
---------------------------

- ``flow/layer_adjust.tcl`` sets 0.45, 0.35 and 0.25 on M2, M3 and M4 and
  0.15 above, and placement, the placement's congestion route and the global
  route all read it. With it the routability mode of global placement sees
  the queues' congestion and inflated their cells by 5.5% in all.
- The placement density goes from 0.66 to 0.60, to leave room for what the
  tree, its balance and hold repair add.
- Synthesis left a single tie cell for each constant. The tie-high drove 99
  pins, among them the reset synchronizers' set pins at a 1.44 ns slew
  (runs/10). ``repair_tie_fanout`` now gives each load its own tie.
- Logic cells within 40 ps of failing after placement repair move to SLVT,
  chosen from one timing of the placed design. A first version chose them
  one at a time with the timing updated after each swap; it moved only 1,110
  cells and left the loop at +2.6 ps with its LVT cells in place. Chosen from
  one timing, 10,452 cells moved and the loop stands at +54.4 ps.
- Clock gates that drive their flops alone are sized until their slew at SS
  is under 60 ps (490 ICGx3, 29 ICGx4, 1 ICGx5).
- Hold and removal in the shift mode are repaired after the tree in a
  session of its own (``flow/shift_hold.tcl``). It found 4 endpoints, the
  worst the core reset synchronizer's RESETN at -64.5 ps, and placed 3
  buffers.

Fourth pass to the detailed route
---------------------------------

The fourth pass (commit e7e85d1) ran from synthesis on 5 and 6 threads, and
the detailed route on 14. Its synthesis is the third pass's (72,054 cells).
The stages against the third pass, at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Third pass
     - Fourth pass
   * - detailed placement, WNS / loop
     - -7.2 ps / -3.3 ps
     - -0.5 ps / +54.4 ps
   * - clock tree after repair, WNS / TNS / loop
     - -41.2 ps / -8.5 ns / -31.9 ps (runs/11)
     - -44.1 ps / -2.5 ns / -0.9 ps
   * - hold buffers at the tree
     - 1,296 (runs/11)
     - 954
   * - global route before repair, WNS / TNS
     - -123.0 ps / -100.0 ns (runs/09)
     - -79.4 ps / -16.5 ns
   * - global route after repair, WNS / TNS / loop / hold
     - -113.4 ps / -62.5 ns / -75.1 ps / +4.9 ps (runs/09)
     - -62.9 ps / -5.9 ns / -33.3 ps / +5.0 ps
   * - global route, extra iterations to clear overflow
     - none needed at 0.15
     - 7
   * - SLVT share after global route
     - 7.9% (runs/10, final)
     - 18.1% of 76,619 cells
   * - densest 10 um bin after global route
     - 68% (runs/09)
     - 64%

The routability inflation spread the queues: the bins of channel 0's queue
(x 60 to 90 um, y 30 to 50 um) hold 18 to 30% of cell area after the global
route, where they held 40 to 48%. The loop still lost 32 ps from the tree to
the global route, and the worst endpoints at the global route are the loop's
ready flags and the lookup's data macro inputs.

A first run of the same pass without the one-timing SLVT choice (the swap
chose one cell at a time) reached the same placement and tree, with -46.3 ps,
-11.3 ns and -32.6 ps after the tree and -107.6 ps and -54.3 ns before the
global route's repair. It was stopped in that repair once the second run had
shown the better timing.

Detailed route of the fourth pass
---------------------------------

The first iteration took 37 minutes on 14 threads and ended with 38,080
violations, against 76,200 in 48.5 minutes on 15 threads for the third pass.
The counts during the iteration were 8,821 at 30%, 17,268 at 60% and 24,394
at 80% (third pass: 18,461, 37,416 and 53,244). Most are still M2 end-of-line
keep-outs::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   2565      0    376      0    253      0     32
    Metal Spacing      231    849      0   2032      0    862      0    179
    Short                0   2473     79    606     25    798     43    340
    eolKeepOut           0  14271      0   1275      0   1514      0    162

The second iteration took 51.5 minutes and ended with 7,796 violations,
where the third pass's second iteration left 32,218 (peak memory 37.5 GB)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    676      0     92      0     95      0     15
    Metal Spacing      137    142      0   1030      0    135      0     21
    Short                0    417     12    220      5    144      1      4
    eolKeepOut           0   2970      0    351      0    402      0     60

The route was still running its third iteration when this was recorded, and
the landing stopped it, so the fourth pass has no routed database yet. The
M2 end-of-line keep-outs are the largest class left. They sit at cell pins,
where the router's pin access does not weigh the whole keep-out area, a
known limitation of the router with this kit's M2 rules.

What was not run
----------------

No routed database, extraction, ``flow/route_fix.tcl`` on a fourth-pass
route, GDS, views or whole sign-off run exists for the fourth pass. The clock
slew of the sized gates, the tie slews and the port hold were judged only at
the flow's own readings. ``flow/route_fix.tcl`` ran on the third pass's
routed database up to its setup repair. Its extraction read setup at
-162.6 ps, as the sign-off did, and hold at -13.9 ps. Its incremental reroute
has not been run to the end.
