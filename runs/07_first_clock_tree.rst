First clock tree
================

This run built the clock tree on the depth-24 placement of runs/06 (commit
3ce6aa5), with ``flow/cts.tcl`` as first written: the kit's tree builder,
then each macro hung on a buffer of the free-running tree, then every leaf
buffer under a clock gate moved to the middle of its registers and split
where its registers spread over 20 um. Timing was read with propagated
clocks on placement parasitics at SS.

The tree came out with 252 ps of setup skew, and setup repair started from::

    0* | ... | -207.396 | -85620.3 | -50912.2 | 1720 | channel1.queue.fields\[6\].field_gate.gate_cell/ENA

The worst 16 endpoints were clock-gate enables. The queue's field gates
capture the insert decision, which comes from the M3 same-line compare
through the miss buffer's line match, and their clock pins sat 180 ps ahead
of the registers that launch it::

    395.9  channel1.lookup/insert_row[12]$_SDFF_PP0_/CLK
   1571.3  channel1.queue.fields[6].field_gate.gate_cell/ENA   data arrival
   1465.3  ... field_gate.gate_cell/CLK (215.3 ps of clock network delay)
    -61.5  library setup time
   -207.4  slack (VIOLATED)

Clock arrivals at SS at the register and gate clock pins, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Min
     - 10%
     - Median
     - 90%
     - Max
   * - free-running flops, with the leaf steps
     - 3,242
     - 314
     - 352
     - 381
     - 395
     - 399
   * - flops behind a gate, with the leaf steps
     - 6,146
     - 320
     - 345
     - 360
     - 377
     - 410
   * - free-running flops, builder only
     - 3,242
     - 314
     - 351
     - 364
     - 371
     - 375
   * - flops behind a gate, builder only
     - 6,146
     - 321
     - 338
     - 356
     - 375
     - 385
   * - clock gates, builder only
     - 587
     - 213
     - 265
     - 295
     - 303
     - 312

The leaf steps moved the late end out by 25 ps and widened the free-running
flops' spread from 20 to 43 ps between the 10% and 90% points, so they were
removed and the builder's own leaves kept. Hold repair on that tree inserted
2,300 buffers without moving its worst endpoint, a scan input at -69 ps, and
the run was stopped.

Two changes followed. The field gates now take the first free slot as their
enable, so the first free entry loads the insert fields in every cycle and
the insert decision only reaches the valid bit. The bench stays cycle-exact
against the model with that change. A trial that removed ABC's buffers before
sizing the outline left global placement at -69.8 ps instead of -5.3 ps,
because the reset synchronizer's output to the port gates then hung on one
repair_design tree, and it left 64 macro write-data pins tied without a
buffer, which the constraint check reports as unconstrained. It was not kept.
