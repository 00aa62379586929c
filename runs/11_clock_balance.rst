Clock balance at the leaves
===========================

The third pass's tree (runs/09) cost about 60 ps of WNS against the second
pass, and its register skew was 154 ps against the loop budget's 20 ps
allowance. This run traced where the skew lies, added a balancing step to
``flow/cts.tcl`` and judged it after the tree's repair. It starts from the
third pass's tree before repair (``7_cts_tree.odb`` of groute_05's run), so
the tree, macros and placement are the same.

Where the skew lies
-------------------

Register clock arrivals at SS on placement parasitics were grouped by the
cell that drives each register's clock net (a leaf buffer, or a clock gate
that drives its registers alone):

.. list-table::
   :header-rows: 1

   * - Leaf driver
     - Groups
     - Registers
     - Group means
     - Largest spread inside a group
   * - clock gate, no tree below it
     - 520
     - 3,664
     - 258.0 to 336.6 ps
     - 13.1 ps
   * - BUFx12f (trees below the larger gates, macro buffers)
     - 346
     - 2,782
     - 64.7 to 389.0 ps
     - 8.3 ps
   * - BUFx8 (register tree of ``clk``)
     - 480
     - 4,399
     - 210.9 to 348.4 ps
     - 6.6 ps

The skew lies between leaves, not inside them. The latest groups are the
trees below the larger gates: channel 0's install gate (up to 389 ps), the
parameter crossing's copy gate (373 to 378 ps), queue field 18 and the miss
buffer's gates (358 to 369 ps). Their gates hang on the register tree like a
register, so the tree below each gate comes on top. The earliest registers
are those that a gate drives alone (mean 289 ps). The macros' clock pins
arrived at 225 to 266 ps, about 60 ps ahead of the registers' mean where 40
was aimed for.

The global-route report of runs/09 showed the cost. Its worst path captured
at 266.4 ps from an input budget counted from 364.4 ps, and the tag macro's
address path launched at 347.2 ps into a macro clocked at 198.7 ps.

Balancing step
--------------

``flow/clock_balance.tcl``, sourced by ``flow/cts.tcl`` after the macros join
the register tree and before repair:

1. The target is the 98th percentile of the arrivals of the registers that
   are not under a gated tree: 341.4 ps. Macros are aimed 40 ps ahead of it.
2. A gated tree whose latest group ends more than 6 ps after the target has
   its gate moved to a buffer of the free-running tree, within 120 um, that
   arrives early enough. Thirteen gates moved, channel 0's install gate from
   254.2 to 198.9 ps.
3. Each leaf group that arrives early gets a chain of delay cells (HB1 to
   HB4, BUFx2) on its driver's clock input, sized from the cells' delay at
   SS. Three rounds, each read before any edit of that round, since an
   edited net has no parasitics until they are estimated again.
4. A register that shares its driver with buffers or gates (three of them)
   moves behind a chain that ends in a BUFx4 of its own.

The first trial measured inside a round, between edits. It read the edited
nets without wires and put a 100 ps chain where 36 ps were wanted (a macro at
362 ps, aimed at 301). The second took leaf and macro buffers as new drivers
for moved gates, whose chains then delayed those gates too (registers up to
445 ps). Both were corrected before the figures below.

Register arrivals at SS on placement parasitics, before repair:

.. list-table::
   :header-rows: 1

   * - 
     - Third pass
     - Balanced
   * - earliest to latest
     - 251.1 to 389.4 ps
     - 320.9 to 378.1 ps
   * - 2nd to 98th percentile
     - 269.4 to 363.9 ps
     - 326.5 to 365.3 ps
   * - cells added
     - 
     - 1,410 delay cells

After repair
------------

The rest of ``flow/cts.tcl`` (constraints read again on the built tree,
setup repair, hold repair with a 5 ps margin) ran on 3 threads beside the
detailed route of runs/10 and took 1 hour 45 minutes. The stage's summary at
SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - 
     - Third pass (cts_04)
     - Balanced (cts_05)
   * - endpoints failing setup before repair
     - 2,016
     - 1,752
   * - WNS / TNS after repair
     - -52.9 ps / -18.9 ns
     - -41.2 ps / -8.5 ns
   * - command-selection loop
     - -43.7 ps
     - -31.9 ps
   * - hold after repair
     - +3.2 ps
     - +4.1 ps
   * - hold buffers
     - 936
     - 1,296
   * - design area
     - 19,591 um2
     - 19,726 um2

A first repair run, on a balance that had left three registers on shared
drivers, failed at -71.3 ps on one of them
(``channel1.entry_access_ready[18]``, clocked at 218 ps behind a level-5
buffer of the register tree); the split of step 4 was added for it.

The worst endpoints after repair are the loop's ready flags and bank timers
behind the PHY's blocked inputs, at -33 to -41 ps. The balance does not touch
the clock slew of the registers that a clock gate drives alone. The whole
sign-off of runs/10 measured 160 ps there at TT against the 60 ps limit
(3,335 of 10,246 clock pins), so that is the next change to the tree.

Port budgets
------------

The SDC counts port budgets from the register nearest the mean clock arrival
(``at_mean_arrival``) and picks that register when it is read. The global
route stage read it before any parasitics, and the register it picked arrived
at 364.4 ps on the route's parasitics, against a mean of 315.3 ps: every
input path of runs/09's global-route report started 49 ps late. The global
route stage now reads the SDC again once the route's parasitics exist, and
finishing and the views read it after extraction, so the SDC and timing
models that are handed off count from the routed clock. Finishing and the
fast-corner view were run with these changes on the routed database of
runs/10 and ended without error; the global route of the balanced tree with
the change was started on 2 threads and had not ended at this commit; its
first reading after the route, before repair, was WNS -88.4 ps and TNS
-30.5 ns.
