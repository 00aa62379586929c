Post-route fixes and the first checks of the converged route
============================================================

This run takes the converged route of runs/14 (``build/flow/9_droute.odb``,
flow of commit fec5011) through the post-route fix stage, puts the same route
without fixes through the sign-off's layout, logic and timing checks, and
lays out the ECO revision on it. The fix stage ran on 10 and 12 threads, the
sign-off with ``-j 3`` and ``-j 5`` and the ECO layout on 4, side by side.

The fix stage
-------------

The repair part gives the same figures in every attempt below. On the
route's extracted wiring, in ``flow/route_fix.tcl``::

    route_fix: routed setup -84.9 ps, TNS -10420.7 ps, hold -0.5 ps
    useful_skew: 547 failing registers, 220 later by 127 delay cells, 327 without room
    route_fix: skewed setup -1151.4 ps, TNS -22860.1 ps, hold -30.3 ps
    [INFO RSZ-0038] Inserted 605 buffers in 379 nets.
    route_fix: slew repaired setup -72.9 ps, TNS -4941.9 ps, hold -30.3 ps
    [INFO RSZ-0032] Inserted 53 hold buffers.
    final |  0 | 597 | 0 | 2 | 23 | +0.0% | -54.401 | -54860.6 | -565.1 | 44 | channel1.entry_access_ready\[0\]$_SDFF_PN0_/D
    route_fix: 1366 cells added or resized

The setup figures after repair are the resizer's own, with the new nets
unextracted. The -1,151.4 ps after the useful-skew step is still not traced
(runs/14). Forcing a full timing update with ``sta::network_changed`` and
``sta::find_timing_cmd 1`` after the step was tried once; it dropped the
clocks, so every summary after it read an unconstrained design, and that run
was stopped.

The detailed route of the 3,086 nets that lost their wires failed in three
attempts, and the fourth got past the failure:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Parasitics
     - Route
     - Result
   * - 1
     - extracted in the session
     - in the session, 12 threads
     - first iteration at 4,085,518 violations after 90% of its work,
       47.5 GB of 47 GB, stopped after 51 minutes
   * - 2
     - SPEF from a session of its own
     - in the session, 10 threads
     - 0 violations at 20%, then
       ``[ERROR DRT-1231] Pin channel0.queue.entry_row\[219\]$_DFF_P_/SE does not have access point``
   * - 3
     - as 2, repair writes ``9_fix_place.odb``
     - ``flow/droute.tcl`` in a session of its own, 10 threads
     - the same DRT-1231 on the same pin, after 8 minutes
   * - 4
     - as 3
     - as 3, with that pin's net unrouted first
     - past the pin; 13,795 violations at 60% of the first iteration,
       stopped there after 26 minutes (32.6 GB) to give the sign-off run
       its memory

``flow/finish.tcl`` already notes that extraction drops the router's
patches from the database in memory, and attempt 1 routed on such a
database. At 60% of the first iteration attempt 4, with no extraction in
its session, had 13,795 violations where attempt 1 had 2,966,004, so the
extraction is the likely cause of that count. The pin's flop and its scan enable net (``net1158``, 67 loads)
were not touched by the repair: in ``9_fix_place.odb`` the net keeps its
wires, its loads and their places. The router's first iteration reached it
with no access point left. ``flow/unroute_pins.tcl`` now takes the wires
off the nets of listed pins, and ``make fix`` runs the route up to eight
times, listing each pin that stops it. No attempt ended, so the stage has
no result.

Layout checks of the converged route
------------------------------------

The route without fixes was finished and streamed in a scratch folder
(``flow/finish.tcl`` 183 s, 3.0 GB, and ``scripts/stream_gds.py``), and
``signoff run ... --only placement,macros,grid,routing,antenna,drc,lvs -j 3``
judged it::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  grid         7 of 7 items passed, 130 s
    FAIL  lvs          7 of 8 items passed, 435 s
            fail pending/shorts: nothing fails under the pending row kauri_sched:lvs:shorts: remove the row
    PASS  macros       15 of 15 items passed, 1563 s
    FAIL  routing      5 of 6 items passed, 1693 s
            fail pending/*: nothing fails under the pending row kauri_sched:routing: remove the row
    OPEN  drc          3 of 5 items passed, 3427 s
            fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (190.44, 84.59) ...
            fail rule/M4.W.5: 66 of 'Min. horizontal width of M4 : 44nm' at (161.97, 5.15) ...
            note: the deck ran on 83 of the die's 414 windows; --seed draws others

Routing and LVS fail only on their stale pending rows, so the converged
route has no open, short or rule break in the routing check, and no short in
LVS. The two pending rows are removed.

The DRC markers fell from 2,059 to 72 in the sampled windows, and all 72 lie
on macro pins. The 66 ``M4.W.5`` markers run along the west edge of
channel 1's narrow payload register file (``fakeregfile_32x46`` at x
161.946 um) from y 3.50 to 6.60 um, which are the 24 nm square pins
``rdata_out[13]`` to ``rdata_out[45]``. Those 33 outputs have nets with no
load (each such net appears in the final netlist only where it is declared
and at the macro's pin), so nothing is routed to them, and a bare pin is narrower than the
rule's 44 nm. The six ``M4.S.2`` markers sit at the pin edges of three
macros (channel 0's data way 1, channel 1's data way 1 and tag memory, at x
30.91, 190.44 and 202.52 um), 48 nm above each macro's lower edge, where its
lowest pin row starts. Channel 0's register file, mirrored, has the same
unloaded outputs (bits 13, 30 and 45 checked in the netlist) on its east
edge, and no sampled window covered it. The fix belongs to the layout
before routing (a stub that widens each unloaded macro pin, or no unloaded
output), and it was not made in this run.

Logic and timing of the converged route
---------------------------------------

``signoff run ... --only gatesim,size,equiv,rtl,structure,crossings,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 5``
on the same scratch database:

::

    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  crossings    5 of 5 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 396 s
    OPEN  electrical   7 of 13 items passed, 1208 s
            fail slew/func/SS: 1432 pins over; worst _57918_/B 0.4072 ns (at most 0.32) ...
            fail slew/func/TT: 10 pins over; worst channel1.queue.entry_bank[48]$_DFF_P_/SE 0.3268 ns (at most 0.32) ...
            fail slew/func/FF: 17 pins over; worst channel1.queue.entry_bank[48]$_DFF_P_/SE 0.3388 ns (at most 0.32) ...
    PASS  parasitics   3 of 3 items passed, 1216 s
    FAIL  slack        41 of 49 items passed, 1219 s
            fail output_setup/func/SS: -0.004588 ns (at least 0), core_reset_sync.sync_stage[1]$_DFF_PN0_/QN to phy1_cmd_valid
            fail setup/func/SS: -0.084887 ns (at least 0), channel1.queue.entry_bank[15]$_DFF_P_/QN to channel1.entry_access_ready[17]$_SDFF_PN0_/D; 549 of 21861 endpoints miss, by 10.35 ns in all
            fail hold/func/FF: -0.00046 ns (at least 0), channel1.lookup/new_tag[3]$_SDFF_PP0_/QN to channel1.lookup/tag_memory.memory/wd_in[3]; 3 of 21855 endpoints miss
    PASS  corners      11 of 11 items passed, 1219 s
    PASS  rtl          6 of 6 items passed, 1411 s
    PASS  gatesim      24 of 24 items passed, 1460 s
    PASS  power        4 of 4 items passed, 1600 s
    PASS  ir           2 of 2 items passed, 2042 s
    PASS  exceptions   3 of 3 items passed, 2724 s
    PASS  constrained  19 of 19 items passed, 2725 s
    FAIL  clocks       16 of 18 items passed, 2725 s
            fail pending/slew/func/TT: nothing fails under the pending row kauri_sched:clocks:slew/func/TT: remove the row
    PASS  sdc          21 of 21 items passed, 2726 s
    figures: synth_cells=72033 power_mw=63.739 period_ns=1.25 setup_slack_ns=-0.084887 hold_slack_ns=-0.00046 ...

The slack and clocks checks also failed on the pending rows of hold at SS
and TT in both modes and of clock slew at TT, whose items now pass. Those
rows are removed. The clock slew reads 52.4 ps against 60 ps, so sizing the
gates that drive registers alone (runs/12) closed the clock slew of runs/10.
The output miss is new and has its own pending row.

.. list-table::
   :header-rows: 1

   * - SS ``func`` unless named
     - runs/10 (bounded route, third pass)
     - runs/15 (converged route, fourth pass, no fixes)
   * - setup WNS / TNS / endpoints
     - -162.6 ps / -57.25 ns / 1,629
     - -84.9 ps / -10.35 ns / 549
   * - hold, worst corner
     - -17.6 ps (SS, ``scan_in[5]``)
     - -0.46 ps (FF, tag memory write data)
   * - clock slew
     - 160.5 ps at TT
     - 52.4 ps
   * - pins over the slew limit, SS / TT / FF
     - 1,162 / 3 / 10
     - 1,432 / 10 / 17
   * - power, IR drop
     - 62.4 mW, 2.91%
     - 63.7 mW, 2.91% (18.3 mV)
   * - routing shorts, LVS shorts, DRC markers
     - 5,570 / 1,146 / 2,059
     - 0 / 0 / 72

The hand-off views of the same database were written in a scratch folder
with ``flow/views.tcl`` (one session a corner, two threads). Their sessions
read worst setup +70.5, +171.1 and +224.2 ps and worst hold -32.0, -26.0
and -21.7 ps at SS, TT and FF, far from the sign-off's figures on the same
wiring; the cause was not traced. ``scripts/clock_tree_report.tcl`` on the
SS SPEF of those views::

    INFO register_skew clk 118.9 ps at the registers, limit -
    FAIL loop_skew 85.7 ps worst adverse on 936 loop paths of the 3000 worst clk endpoints
         (774 adverse), channel1.queue.next[0].entry_next[2].valid_kept$_SDFF_PN0_/CLK to
         channel1.queue.fields[13].field_gate.gate_cell/CLK, limit 20

ECO revision on the route
-------------------------

``make eco-layout`` with ``ECO_BASE_DB`` set to the scratch final database
(4 threads). Without ``--prove-reuses`` the patch search did not close: from
round 5 on, every round found ``channel1.banks.holds_priority`` different
and refuted one of 136 reuses, and the run was stopped after 13 rounds. The
option is now the default of ``ECO_PATCH_ARGS``::

    eco_patch:   1354 s  round 6: 97 endpoints, proved by ABC in 32 s
    eco_patch:   1356 s  mapped patch equal to the generic one at all 12 outputs
    eco_patch:   1356 s  284 generic gates mapped to 134 cells
    eco: 135 cells added, 1 of them registers, 14 removed
    eco: channel1.banks.holds_priority$_SDFF_PN0_ on clock net clknet_leaf_244_clk_regs, in the chain ahead of channel1.banks.activate_timer\[38\]$_SDFF_PN1_
    eco: 169 patch inputs from base cells, 4 across the centre line, 0 of them from flops
    eco: wire3331 moved into the placement region
    eco: 0 base cells resized by repair
    BUDGET PASS 137 cells added, resized or moved, limit 400

The first layout attempt stopped because repair had put the long-wire buffer
``wire3331`` outside the patch region; added cells are now moved to the
region's nearest edge before legalization. That attempt's patch had closed in
5 rounds with 127 added cells and 9 removed, and the second in 6 rounds with
135 and 14. The proofs run with a 5 s time-out each, so the search depends
on the machine's load and does not repeat exactly.

On the global-route estimates of the patched database, ``flow/eco.tcl``
read setup -26.5 ps before its repair and +21.2 ps after it, and hold
-33.2 ps before and after. The hold path was not examined.

Not run or open
---------------

- The fix stage's route (attempt 4) was stopped at 60% of its first
  iteration (26 minutes, 32.6 GB) to give the sign-off run its memory, so
  the post-fix timing, finish, views and a whole sign-off of the fixed route
  are not made.
- The ECO's incremental route (``make eco-droute``) stopped on the same pin,
  ``channel0.queue.entry_row\[219\]$_DFF_P_/SE``, though the ECO does not
  touch its net either. Its second attempt, started again on 10 threads once
  the sign-off run had ended, routed past the pin, ended its first iteration
  at 2,355 violations after 53 minutes (35.7 GB at peak) and was in its
  second iteration when this record was written. The ECO's finish, views
  and sign-off are not made.
- The function checks (lock, design, bench, coverage, mutants) were not part
  of these runs. They ran in CI on the same RTL. The project's scan shift and
  X simulations were not run on this database.
- DRC on the macro pins, setup, the loop skew and the clock slew stay open.
- The queue-field and issue-select RTL change that runs/14 left outside the
  repository was taken through synthesis (78,219 cells), placement and the
  tree on a scratch copy (3 threads). It is not committed and not adopted.
  Against the committed RTL on the same flow (runs/14) it reads, at SS in
  ``func``:

  .. list-table::
     :header-rows: 1

     * - Stage
       - committed RTL (runs/14)
       - changed RTL
     * - detailed placement, WNS / TNS / loop
       - -1.1 ps / -1.1 ps / +58.0 ps
       - -12.3 ps / -294.4 ps / 0.0 ps
     * - clock tree after repair, WNS / TNS / loop
       - -48.9 ps / -2.11 ns / +9.6 ps
       - -43.4 ps / -9.05 ns / +31.3 ps

  The loop gains 22 ps at the tree, as the fields now share the free clock
  with the ready flags, but TNS grows fourfold, and the worst paths were not
  read. Its global route was still removing overflow in its ninth extra
  iteration when this record was written, where the committed RTL needed six
  on the same floorplan.
