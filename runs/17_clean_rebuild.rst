Clean rebuild with a slew margin at global route, and an ECO route on held wires
===============================================================================

This run rebuilds the base revision from an empty build folder, from
synthesis to the hand-off views, with one change to the flow: the repair
after global route keeps a 15% slew margin and repairs the scan-enable nets
on the route's parasitics (commit 5a558fb). It then runs a whole
``signoff run`` on that build and lays out the ECO revision on it with a new
detailed-route stage that holds the base's wires (commit f841e38). Threads:
12 up to placement, 14 from the tree to the fix stage, 3 for the views, 4
for the ECO and ``-j 8`` for the sign-off.

Slew after the route
--------------------

The route of runs/14 had 1,432 pins over the 320 ps slew limit at SS once
extracted, where the repair on global-route parasitics had left none, and
the scan-enable pins of the queue's flops were over at TT and FF. Two causes
were read from that run. The repair worked to the limit itself, with no room
for the extracted wires, and the scan-enable nets were repaired only on
placement parasitics, since the SDC holds ``scan_en`` and ``test_mode`` by
case analysis and repair passes over such nets. ``flow/groute.tcl`` now
frees the two ports around the repair after global route and gives it
``-slew_margin 15``::

    [INFO RSZ-0034] Found 315 slew violations.
    [INFO RSZ-0039] Resized 31 instances.
    [INFO RSZ-0038] Inserted 616 buffers in 302 nets.

That is 0.5% more area (19,796 against 19,729 um2 after the stage), with no
overflow at the same layer adjustments.

Stages
------

Synthesis, floorplan, placement and the tree gave the figures of runs/14
exactly (detailed placement -1.1 ps with the loop at +58.0 ps; the tree
-48.9 ps, TNS -2.11 ns, loop +9.6 ps), so the rebuild repeats from committed
files up to the stage that changed.

.. list-table::
   :header-rows: 1

   * - Stage, at SS in ``func``
     - runs/14 to runs/16
     - This run
   * - global route after repair, WNS / TNS / loop / hold
     - -43.0 ps / -3.60 ns / -18.0 ps / +5.0 ps
     - -46.3 ps / -3.32 ns / -21.7 ps / +5.0 ps
   * - detailed route, violations after each iteration
     - 38,895 / 8,157 / 7,124 / 199 / 19 / 1 / 1 / 0
     - 38,985 / 8,432 / 6,921 / 292 / 8 / 0
   * - detailed route, wall time and peak memory
     - 2 h 59 min on 13 threads beside a two-core job, 38.1 GB
     - 1 h 54 min on 14 threads alone, 38.9 GB
   * - routed, before the flavour fixes: WNS / TNS / hold / pins over slew
     - -84.9 ps / -10.42 ns / -0.5 ps / 1,439
     - -71.5 ps / -9.58 ns / -1.3 ps / 177
   * - after the flavour fixes (``flow/vt_fix.tcl``)
     - -65.6 ps / -5.23 ns / +0.3 ps / 410
     - -67.3 ps / -6.14 ns / 0.0 ps / 36

Stage times: the tree 24 minutes, the global route 29, the fix stage 9 (790
cells to SLVT for setup, 29 drivers for slew, 17 cells slower for hold), the
finish 4, each view 5. The finish drew 191 pin stubs and left the same three
pins without room as in runs/16.

The whole sign-off run
----------------------

``signoff run signoff/kauri_sched.toml -j 8 --record`` on this build, 42
minutes::

    SIGNOFF FAIL kauri_sched (not signed off): 25 passed; failed: electrical; open: drc, slack
    fail setup/func/SS: -0.067326 ns, channel0.queue.entry_bank[43]$_DFF_P_/QN to
         channel0.entry_activate_ready[5]$_SDFF_PN0_/D; 326 of 21861 endpoints miss, by 6.123 ns in all
    fail output_setup/func/SS: -0.007446 ns, core_reset_sync.sync_stage[1]$_DFF_PN0_/QN to phy1_cmd_valid
    fail slew/func/SS: 36 pins over; worst channel1.lookup/_09382_/A1 0.3934 ns (at most 0.32)
    fail pending/slew/func/TT: nothing fails under the pending row ...: remove the row
    fail rule/M4.S.2: 6 (the kit abstracts' pins beside supply strips, runs/16)

Routing now passes in the whole run, as do LVS, hold at every corner in
both modes (+0.03 ps at FF, the least), clock slew, IR drop (2.91% on VDD)
and power (63.8 mW). Slew at TT and FF passes, so electrical failed only
because four pending rows had nothing left to excuse; they are removed. At
SS 36 pins remain over, 73 ps at worst, against 396 in runs/16. Setup is
1.7 ps worse than on the route of runs/14, with 16 more failing endpoints;
its worst path is again a queue entry's bank field into a ready flag of the
command-selection loop.

``make own-checks`` on this build: scan shift through all 16 chains, the
four-state run and the targets pass (utilization 0.524 at the start, SLVT
19.0% of 76,967 cells); the clock tree report fails on the loop as before::

    INFO register_skew clk 118.6 ps at the registers, limit -
    FAIL loop_skew 45.8 ps worst adverse on 864 loop paths of the 3000 worst clk endpoints (738 adverse),
         channel0.queue.entry_bank[24]$_DFF_P_/CLK to channel0.entry_access_ready[6]$_SDFF_PN0_/CLK, limit 20

The ECO route
-------------

A plain ``detailed_route`` on the base's routed database, with only the
patch's nets unwired, still sets up a worker on every tile of the die in its
first iterations, which took about 45 minutes and 35 GB an iteration here
(runs/16). ``flow/eco_route.tcl`` makes every net that keeps a wire special
for the session, with its wire copied shape for shape into special wiring
and the wire itself detached, so the router reads those shapes as fixed and
routes only the unwired nets. It then restores the wires and compares each
with its state before the route; a changed wire, a net left special or a
patch net left without a wire stops the stage. The held pins lose their
stored access points, because the router otherwise crashes as it writes
them back.

On the flow platform's small gcd design with two buffers inserted, the stage
routed the four open nets in 3.6 s with no violation and no held wire
changed. A plain ``detailed_route`` on the same database took 40.1 s and
moved six held wires, clock nets among them. The comparison was seen to fail
on a test copy with one held wire altered (``1 held wires changed: _000_``).

``make eco-layout`` on this build (1,198 s): the patch closed in round 5,
123 cells added with one register, 9 removed, all 97 endpoints proved by
ABC, budget 123 of 400. The three patch inputs from base logic across the
centre line are still there (``_79885_``, ``_79799_`` and ``_79670_`` into
``eco_gate_19``), and hold on global-route estimates is again -33.2 ps.

``make eco-droute`` (4 threads) with this stage::

    eco_route: 78178 nets held, 273 nets to route

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Violations
     - 986
     - 229
     - 208
     - 89
     - 61
     - 59
     - 54
     - 54
     - 39
     - 39
     - 39
     - 37
     - 37

The first iteration took about 7 minutes at 15 GB, against about 45 minutes
and 35 GB for the plain route of runs/16. From the eighth on, the router
works in larger tiles, at 23 GB and 15 to 20 minutes an iteration. The
report at iteration 10 lists 39 shorts, all on M2 and all in the patch's
region, for example::

    violation type: Short
        srcs: net:_21416_ net:eco_net_channel1.banks.holds_priority
        bbox = (120.7570, 23.0940) - (120.8120, 23.1120) on Layer M2

Held wires are fixed for the router, so it cannot move a neighbour out of
the way of a patch pin as it did in the base's route. The stage now takes a
list of nets (``RELEASE``) that lose their wires and are routed with the
patch from their global route. A second route from the same ECO database,
with the 72 nets named in that report released (35 of them held before),
routed 308 nets and read 1,198 / 258 / 167 / 44 / 19 / 19 violations after
its first six iterations (the first route read 59 after six). It was still
running when these results landed, as was the first route in its
fourteenth iteration. Releasing the markers' nets again from each route's
left-over report, as the base's route did in effect by ripping up
neighbours, is the next step. A list that names a net not in the database stops the stage before
the route (seen with ``no_such_net_xyz``). Neither route has ended, so
the ECO revision has no final database, views or sign-off from this run.
The same database routed with 8 threads and bounded at four iterations read
the same 986 violations after its first iteration; that run was stopped to
make room for the second route.

Not run
-------

The ECO revision's finish, GDS, views, budget after the route, scan shift
and sign-off; ``make signoff`` as one command of both revisions. The base's
views were built and read by the own checks; the base was not run through
``make signoff`` as one command, but through the same targets in turn.
