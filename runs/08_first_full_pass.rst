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

With 0.15 on every layer the route needed 10 extra iterations and ended with
no overflow, at 31% of the tracks::

    Total          5103521       1580440           30.97%             0 /  0 /  0

Repair on the global-route parasitics then ran as after the tree. Setup
repair started at -117.3 ps and ended at -113.3 ps with 1,267 failing
endpoints, and hold repair placed 358 more buffers::

    final | 0 | 1970 | 18 | 0 | 18 | +0.0% | -113.327 | -69591.8 | -28164.0 | 1267 | misses/writeback_gate.gate_cell/ENA
    wns_ps -112.5
    tns_ps -28275.8
    loop_slack_ps -83.1
    hold_ps 5.0

The loop lost about 57 ps against the tree stage's placement estimate. Its
worst path runs from one ready flag of channel 1 through 17 cells to another,
with four buffers of fanout nine or ten on the way, so the next placement
needs the loop's ready flags and pick logic kept together more tightly.

Checks on the clock-tree netlist
--------------------------------

``signoff run --only gatesim,equiv,rtl,structure,crossings,size`` on a copy of
the configuration that names 7_cts.odb as the final database: equiv, rtl,
gatesim (24 of 24), crossings and size pass. structure first failed on 6
constant APB read bits and 22 unread inputs, all reserved register bits, the
word offset of the APB address and the line offset of the L2 address. They
are listed under ``[[allow]]`` with those reasons, and structure then passes.

The clock tree report (``scripts/clock_tree_report.tcl``) on 7_cts.odb::

    clk registers: 9543 clock pins, arrival 249.9 to 406.3 ps, late mean 367.9 ps
    clk macros: 14 clock pins, arrival 249.9 to 315.9 ps
    FAIL register_skew clk 119.4 ps at the registers, limit 20
    pclk registers: 203 clock pins, arrival 121.3 to 158.1 ps, late mean 149.6 ps

The limit of 20 ps is the loop budget's skew allowance. The tree misses it by
about 100 ps, mostly between flops behind clock gates and free-running flops.

Detailed route
--------------

The first start stopped at once, because this OpenROAD build refuses
``-bottom_routing_layer`` on detailed_route (DRT-0509), and the stage now
sets the layers with set_routing_layers. The second start, on 15 threads,
took 4 minutes for pin access and 1 for track assignment. Its first pass
reached 50% after 30 minutes and 80% after 60, and the count of violations
grew with it::

    Completing 30% with 21334 violations.
    Completing 60% with 42263 violations.
    Completing 80% with 60290 violations.

It was still in that pass 70 minutes after it started, when this record was
written, so there is no
routed database, GDS, DRC, LVS, IR or extracted timing figure from this run.
At that rate detailed routing of this placement takes well over an hour.

What follows
------------

- Timing: the write-back path needs the M1 row read (above), and the loop
  lost 57 ps to global-route wiring. Both call for a new placement before
  more routing time is spent.
- Congestion: the south-east corner overflowed at an adjustment of 0.25,
  and the first routing pass is slow. A lower placement density there, or
  moving the APB block's logic away from channel 1's queue, should be judged
  at global route first.
- The whole ``signoff run`` waits for a routed database.
