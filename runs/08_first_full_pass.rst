First full pass
===============

This run took commit d3bb71f (queue depth 24, the overdue rule, the refresh
handshake and the queue's field gates on the first free slot) from synthesis
through the clock tree, global and detailed routing, fill and GDS, on eight to
fourteen threads. Each stage was started on the database that the stage
before it saved.

Placement
---------

Synthesis gave 72,330 cells (63,942 logic cells, 9,734 flops, 589 clock
gates), 868 more than before the refresh and overdue logic. The core came to
215.68 x 165.78 um. Detailed placement reported::

    timing: wns_ps -5.8, tns_ps -39.2, clk_wns_ps -5.8, pclk_wns_ps 4546.1, loop_slack_ps -2.0, loop_registers 4202

Clock tree
----------

The builder alone, without the leaf steps of runs/07, put the register mean
at 341.6 ps at SS and the macros 286 to 316 ps. Setup repair started from
-147.2 ps at the miss buffer's write-back gate and ended at -73.3 ps with 512
failing endpoints. Hold repair then found 2,259 failing endpoints, nearly all
scan inputs behind a neighbour on an earlier branch. With the kit's hold
buffers freed for that step it closed them with 2,180 buffers, where plain
buffers had stalled at -33 ps after 3,100 (the first attempt of this run)::

    final | 0 | 2180 | 0 | +1.1% | 5.003 | 0.000 | channel1.lookup/replacement[1042]$_DFF_P_/SI
    timing: wns_ps -71.6, tns_ps -4432.0, clk_wns_ps -71.6, pclk_wns_ps 4520.7, loop_slack_ps -26.6, loop_registers 4202
    hold_ps -4.4

The worst paths start at the lookup's M2 set register and run through the
256-to-1 selection of the pseudo-LRU and dirty row into the victim choice,
the write-back register and its clock gate::

    misses/writeback_gate.gate_cell/ENA (ICGx1_ASAP7_75t_L)  1384.59 1456.21  -71.61 (VIOLATED)
    channel0.banks.precharge_timer[28]$_SDFF_PN1_/D          1536.78 1584.27  -47.49 (VIOLATED)
    misses/writeback_word[60]$_SDFF_PP0_/D                    1472.64 1519.27  -46.63 (VIOLATED)

A change that selects the row at M1 and registers it was written and passed
the bench cycle-exactly, and in synthesis it moved the write-back gate from
+428.9 to +582.6 ps with ideal clocks. It also costs the M1 macro address
path about 100 ps, which was not timed after placement, so it was not taken
into this run.

Global route
------------

scan_en reached the router as one net of 10,312 pins, because the SDC holds it
at 0 and repair_design passes over constants. Its case analysis is now lifted
for repair_design in global placement and global route, which gave it 483
buffers here. A first route with 0.45 on M2 and 0.35 on M3 was still removing
overflow after 14 extra iterations of a minute each and was stopped. The
stage now uses the placement trial's flat 0.25.
