Detailed route of the first pass, and a second placement
========================================================

This run took the global-route database of runs/08 (commit d3bb71f,
groute_03) into detailed routing once more, with the whole sign-off to follow
on the routed result. The route was stopped in its second pass, and the
causes it showed went into a second placement.

Detailed route
--------------

Detailed routing ran on 12 threads from ``8_groute.odb``. Pin access and track
assignment took 5 minutes, as in runs/08. The first pass took 1 hour 45
minutes, peaked at 34.7 GB and ended with 84,462 violations, most of them on
M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   5431      0   1981      0   1034      0    146      0     27      0      3
    Metal Spacing      162      0   2731      0   6094      0   2302      0    445      0    129      0      6
    Short                0      1  10118    496   3373     87   2393     93    512     23    200      3     16
    eolKeepOut           0      0  23808      0   6378      0   5580      0    866      0    135      0      9

The pass works through the die from south to north. The southern fifth
(placement density 35 to 55%) took 7 minutes with no violation. The rows of
the lookup logic between the metadata macros took most of the time: 60 to 70%
of the pass took 22 minutes and 90 to 100% took 26. The second pass needed
9.6 minutes for its first tenth, against 2.7 in the first pass, so the whole
route would have needed several more hours. It was stopped 20 minutes into
the second pass, and no routed database was written.

Placement density
-----------------

Cell area in 10 um bins (``scripts/density_map.tcl``) shows the cause.
Between the macros (x 70 to 150 um, y 110 to 150 um) the detailed placement
held 47 to 61% of each bin. After the clock tree and global route the same
bins held 47 to 98%, and 9 of those 32 bins over 80%:

.. list-table::
   :header-rows: 1

   * - Bin (x, y in um)
     - 6_dplace
     - 8_groute
   * - 120 to 130, 110 to 120
     - 55%
     - 91%
   * - 130 to 140, 120 to 130
     - 58%
     - 96%
   * - 130 to 140, 130 to 140
     - 60%
     - 98%
   * - 70 to 80, 120 to 130
     - 59%
     - 93%

In that region the flops (3,779) and the logic stayed as they were. Buffers
grew from 1,612 cells (142 um2) to 3,600 (660 um2), and 1,375 hold buffers
(140 um2) were added. The region holds 489 of the design's 589 clock gates,
since the RTL gives each replacement row a gate of its own. The scan chains
ran south to north through each strip regardless of those gates, so most
steps of a chain there went from one branch of the tree to another. runs/08
found nearly all hold misses on such steps.

Changes for the second placement
--------------------------------

Two changes were made, each judged before the tree.

The scan chains now visit the flops of one clock gate one after the other.
The gates are taken in the order of their flops' mean height, and
free-running flops keep their own height, so a chain still runs from south to
north through its strip. Only the steps between gates cross branches.

The RTL change that runs/08 named for the write-back path, in a new form. The
report line that calls for it is the global-route endpoint report of runs/08::

    misses/writeback_gate.gate_cell/ENA (ICGx1_ASAP7_75t_L) 1390.86 1503.39 -112.53 (VIOLATED)

The set index at M1 is now decoded into 256 select lines and registered
beside ``m2_addr``. The replacement row is read at M2 as an AND-OR over
these lines in place of the 256-to-1 multiplexer on ``m2_set``. The value is
the same in every cycle. The bench passed all 12 runs with unchanged figures,
and coverage passed on the changed RTL. Setup slack at SS with ideal clocks,
in ps, on scratch builds of both RTLs:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Synthesis, before
     - Synthesis, after
     - Placed, before
     - Placed, after
   * - ``misses/writeback_gate`` enable
     - +428.9
     - +573.3
     - +51.1
     - +223.3
   * - ``misses/writeback_word`` and ``writeback_address``
     - +363.8
     - +514.3
     - -2.8
     - +79.9
   * - new select register (512 flops)
     - 
     - +139.1
     - 
     - +0.7
   * - lookup macro ``addr_in``
     - +151.5
     - +90.7
     - +2.4
     - +0.7
   * - TNS
     -
     -
     - -33.0
     - -13.2

It adds 512 flops and removes 276 other cells. The lookup macros' address
pins lose 61 ps at synthesis, because the M1 set index now also drives the
decoder, and after placement about 200 endpoints of channel 1's lookup lie
within 20 ps of failing. That margin has to hold after the tree, where the
macros' clock pins arrive earlier than the registers' (runs/08).

Second pass to the clock tree
-----------------------------

With both changes, synthesis gave 72,054 cells (63,765 logic cells, 10,246
flops), and the floorplan sized the core to 217.08 x 166.86 um. The flow ran
on 14 threads. The stages' summaries, against the first pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (d3bb71f)
     - Second pass
   * - detailed placement, WNS / TNS / loop
     - -5.8 ps / -39.2 ps / -2.0 ps
     - -7.2 ps / -72.1 ps / -3.3 ps
   * - clock tree, endpoints with hold misses before repair
     - 2,259
     - 1,321
   * - clock tree, hold buffers
     - 2,180
     - 1,247
   * - clock tree, WNS / TNS / loop after repair
     - -71.6 ps / -4.43 ns / -26.6 ps
     - -44.4 ps / -12.6 ns / -30.2 ps
   * - clock tree, hold after repair
     - -4.4 ps
     - -2.3 ps
   * - register skew at SS (``scripts/clock_tree_report.tcl``)
     - 119.4 ps
     - 117.1 ps
   * - global route, overflow at a 0.15 adjustment
     - 0
     - 0
   * - global route, WNS / TNS / loop after repair
     - -112.5 ps / -28.3 ns / -83.1 ps
     - -53.9 ps / -13.9 ns / -43.2 ps
   * - global route, hold after repair
     - +5.0 ps
     - -4.9 ps

The write-back paths left the list of worst endpoints. After the tree the
worst are the command-selection loop's ready flags, the command address and
the bank timers, at -36 to -44 ps, and after global route channel 1's queue
burst fields join them at -44 to -54 ps. TNS after the tree grew, because
1,111 endpoints still fail by a few ps where 512 failed before. Global route
took 26 minutes and placed 77 hold buffers, and 4.9 ps of hold is still
missing at its end.

The lookup region did not get less dense. At detailed placement its bins held
55 to 65%, since the select register and decoder stand there, and after the
tree up to 96% again. The hold buffers there fell from 1,375 to 652, but the
clock buffers did not change: of the 3,301 buffers in the region after the
tree, 1,578 are BUFx12f clock buffers (414 um2). The builder's log lists 512
clock nets of seven sinks, one for each replacement row, and 522 trees of
three buffers::

    [INFO CTS-0010]  Clock net "channel1.lookup/replacement_row\[9\].row_clock" has 7 sinks.
    ...
    [INFO CTS-0018]     Created 3 clock buffers.

A clock gate can drive seven flops on its own, so these trees only add area
where the placement is densest.

Third pass: clock gates without trees
-------------------------------------

``flow/cts.tcl`` now gives a tree only to ``clk``, ``pclk`` and the gated nets
of more than 16 flops. The 520 smaller gated nets, the 512 replacement rows
among them, are driven by their clock gate alone::

    cts: 71 clock nets get a tree, 520 gated nets are driven by their gate alone

A tree-only trial with the kit's BUFx4 for the tree and sink buffers
(``-tree_buf``, ``-sink_clustering_buffer``) was also made. It left the
seven-flop nets' trees and the density as they were and raised the register
mean arrival from 372 to 449 ps, so it was dropped. The first trial of the
net list left ``pclk`` out and so left it unbuffered, which the clock tree
report flagged (``FAIL tree_built pclk``).

The third pass started from the second pass's detailed placement. Against the
second pass, after the tree and its repair:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Second pass
     - Third pass
   * - largest bin in the lookup region
     - 96%
     - 68%
   * - endpoints with hold misses before repair
     - 1,321
     - 963
   * - hold buffers
     - 1,247
     - 936
   * - WNS / TNS / loop after repair
     - -44.4 ps / -12.6 ns / -30.2 ps
     - -52.9 ps / -18.9 ns / -43.7 ps
   * - hold after repair
     - -2.3 ps
     - +3.2 ps
   * - register arrival at SS, mean
     - 372.6 ps
     - 305.8 ps
   * - register skew at SS
     - 117.1 ps
     - 154.1 ps
   * - stage time on 14 threads
     - 41 min
     - 30 min

The densest bin of the whole die is now 68%. The price is skew, and the loop
lost 13.5 ps at this stage. In the tree-only trial, the flops that their gate
drives alone arrived at 258 to 340 ps (mean 289), and the flops behind
BUFx12f leaves, the larger gated trees among them, at up to 389 ps.
Global route of the third pass had no overflow either, at 29.9% of the
tracks against 30.5%. Its timing was much worse than the second pass's:

.. list-table::
   :header-rows: 1

   * - Global route
     - Second pass
     - Third pass
   * - before repair, WNS / TNS
     - -102.5 ps / -41.5 ns
     - -123.0 ps / -100.0 ns
   * - after repair, WNS / TNS / loop
     - -53.9 ps / -13.9 ns / -43.2 ps
     - -113.4 ps / -62.5 ns / -75.1 ps
   * - hold after repair
     - -4.9 ps
     - +4.9 ps

The worst paths are the loop's ready flags and the command address again, and
channel 0's tag macro address (-99.7 ps), a path that was not traced in
this run.

Checks tried on an unrouted database
------------------------------------

While the route ran, ``flow/finish.tcl``, the GDS stream and
``flow/views.tcl`` were run on the global-route database, and
``signoff run --only placement,macros,grid,drc,lvs,ir,power`` on that result,
to find faults in the stages that follow routing. Fill placed 502,628 filler
cells. placement, grid and macros passed. lvs found every signal net open,
as expected without wires, in 277 s. power and ir stopped because extraction
found no routed net. drc took 1,949 s on three threads for 80 of the die's
396 windows and marked two rules at the SRAMs' west edges::

    fail rule/M4.S.2: 110 of 'Min. horizontal spacing between M4 : 40nm' at (30.94, 83.96) ...
    fail rule/M4.W.5: 704 of 'Min. horizontal width of M4 : 44nm' at (30.89, 83.96) ...

The markers lie on the macros' 24 nm square pins (``rd_out[0]`` at the first
one), which have no wire in this database. Whether they remain on routed
pins, and on the pins that the design leaves unconnected, is still to be
seen. ``flow/views.tcl`` stopped on an undefined variable, and was fixed.

Detailed route of the third pass
--------------------------------

The third pass's global-route database went into detailed routing on 15
threads, to see whether the lower density speeds it up. Elapsed time of the
first iteration, against the first pass on 12 threads:

.. list-table::
   :header-rows: 1

   * - Share of the first iteration
     - First pass
     - Third pass
   * - 30%
     - 9.5 min, 21,334 violations
     - 6.5 min, 18,461 violations
   * - 50%
     - 28.4 min
     - 14.3 min
   * - 60%
     - 34.9 min, 42,263 violations
     - 19.4 min, 37,416 violations
   * - 70%
     - 56.5 min
     - 24.7 min
   * - 80%
     - 62.6 min, 60,290 violations
     - 28.2 min, 53,244 violations
   * - 90%
     - 79.7 min
     - 35.5 min

The lookup rows (60 to 70%) took 5.3 minutes where they had taken 21.5. Part
of the gain over the whole iteration comes from the three more threads. The
run was stopped at 90% of its first iteration, 42 minutes in, when the
session's time ran out, so there is no violation count of a whole iteration
and no routed database yet.

What was not run
----------------

There is still no routed database, GDS of a routed layout, extracted timing,
power, IR drop, DRC or LVS of the design, and no whole ``signoff run``.

What follows
------------

- Route the third pass's database to the end, with at least two hours for
  the detailed route, and run the whole sign-off on it.
- Win back the timing that the third pass's tree lost. The flops that their
  gate drives alone now arrive early, so the gates of those nets need a later
  clock, or the larger gated trees an earlier one.
- Trace channel 0's tag macro address path, which the one-hot set select and
  the earlier clock of the register tree have made critical.
