Sizing and buffering on the routed base, with its nets routed again on held wires
================================================================================

This run starts from the base build of runs/17 (commit 5a558fb, rebuilt from
an empty build folder), which was still in place, and adds two stages after
the flavour fixes: a repair that sizes and buffers on the route's SPEF
(``flow/route_repair.tcl``), and a detailed route of the nets that the repair
changed with every other wire held, in rounds as for the ECO revision. The
finish, GDS, views, the ECO revision and both sign-offs then follow from the
new database. Threads: 10 for the repair, 12 for the route, 3 or 4 for the
scratch timing sessions.

Where the routed base fails
---------------------------

A timing session on the final database of runs/17 with its SPEF at SS read
the same figure as the sign-off (-67.3 ps, 327 endpoints). The failing
endpoints by start and end register:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst, ps
   * - ``channel0.queue.entry_bank`` to ``channel0.entry_activate_ready``
     - 21
     - -67.3
   * - ``channel1.queue.entry_bank`` to ``channel1.entry_access_ready``
     - 5
     - -64.6
   * - ``channel0.queue.entry_bank`` to ``channel0.entry_other_ready``
     - 19
     - -58.6
   * - ``phy0_blocked`` to ``channel0.queue.entry_activated``
     - 6
     - -51.4
   * - ready flag to ready flag, either channel
     - 16
     - -47.3
   * - ``channel1.lookup/insert_bank`` to ``channel1.entry_other_ready``
     - 13
     - -42.4
   * - ``misses/entry_addr`` to ``channel1.queue.age_row``
     - 83
     - -33.2
   * - ``phy0_blocked`` and ``phy1_blocked`` to queue, bank and command
       registers
     - 140
     - -41.8
   * - other
     - 24
     -

The worst path spends 103 ps in an ``INVx1`` that drives 15.8 fF at 186 ps
of slew, 77 ps in a ``BUFx2`` at fanout 10 and 90 ps in an ``AND3x1`` at
fanout 9, all SLVT already. The fix stage only swaps flavours, so it could
not size these. The same path launches at 364.6 ps of clock latency and
captures at 284.5 ps, because the bank fields sit under the queue's
per-entry field clock gates and the ready flags on the free register tree;
the two trees part at the clock port, so the 5% derates of both count in
full.

For each register group the worst slack of the paths it captures and of
those it launches:

.. list-table::
   :header-rows: 1

   * - Registers
     - Capture, ps
     - Launch, ps
   * - ``channel0.queue.entry_bank``
     - +476.8
     - -67.3
   * - ``channel1.queue.entry_bank``
     - +439.7
     - -64.6
   * - ``channel1.lookup/insert_bank``
     - +458.9
     - -60.1
   * - ``misses/entry_addr``
     - +126.6
     - -33.2
   * - ``core_reset_sync.sync_stage``
     - +710.4
     - -7.4
   * - ``channel0.entry_other_ready``
     - -58.6
     - -47.3
   * - ``channel1.entry_access_ready``
     - -64.6
     - -34.2

Two trials in scratch sessions on the fixed database moved the field
registers earlier without a route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS / TNS / endpoints
     - Hold WNS at FF
   * - none
     - -67.3 ps / -6.14 ns / 327
     - 0.0 ps
   * - the 48 field gates and their 245 buffers to SLVT
     - -60.2 ps / -5.68 ns / 318
     - +0.1 ps
   * - as above, and the 40 gate-tree buffers above them
     - -59.1 ps / -4.22 ns / 272
     - -0.8 ps
   * - the 9 tree buffers that drive only field gates taken out
     - -60.1 ps / -5.62 ns / 316
     - -26.2 ps on 37 endpoints

The worst path gained up to 24 ps, but the next ones start at the lookup's
insert registers, the ready flags and the ``blocked`` inputs, and hold on
the field registers' scan paths fell. Neither was kept.

The repair
----------

``flow/route_repair.tcl`` reads the fixed database with the route's SPEF in
both corners, over global-route estimates, so that every net the repair
leaves alone keeps its extracted wiring and only the nets it changes are
estimated. It then runs ``repair_timing -setup`` with a 10 ps margin and
sizing, buffering and pin swaps allowed, ``repair_design`` with a 15%
slew margin and the scan enable free, and a hold repair with a 2 ps margin.
The cells that repair left alone (a flavour swap counts as alone, since the
cell's layout is the same) are locked for the detailed placement, and every
net whose pins changed or whose cells were resized or moved loses its wire.
``make repair THREADS=10`` (1,364 s, 4.7 GB)::

    route_repair: routed setup -67.3 ps on 327 endpoints, hold 0.0 ps on 0 endpoints
    [INFO RSZ-0045] Inserted 88 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 581 instances: 193 up, 0 up match, 0 down, 388 VT
    [INFO RSZ-0043] Swapped pins on 55 instances.
    route_repair: setup repaired setup -39.4 ps on 16 endpoints, hold 0.0 ps on 0 endpoints
    [INFO RSZ-0038] Inserted 362 buffers in 225 nets.
    route_repair: hold repaired setup -39.4 ps on 16 endpoints, hold 2.0 ps on 0 endpoints
    route_repair: 467 cells added, 173 resized, 516 moved, 1279 nets to route again (0 had wires)
    total displacement        237.3 u
    max displacement           13.5 u

The figures after repair are the resizer's, with the changed nets on
global-route estimates. The 1,279 nets that the stage named had already
lost their wires in the repair itself, and so had 1,129 more: the route
below found 2,408 nets without a wire. Those are nets that the resizer
edited in moves that it then undid, and they are routed again like the
rest.

The route
---------

The nets without wires are routed by ``flow/eco_route.tcl`` with every
other wire held, as in the ECO revision. The first settings ran the rounds
of ``flow/eco_route_rounds.sh`` unchanged (``make reroute THREADS=12``):
each round started again from the placed database, with the nets of the
last round's markers added to the release list.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets released / routed
     - Violations after each iteration
     - Time
   * - 1 (bounded at 3)
     - 0 / 2,408
     - 11,915 / 3,951 / 3,086 / 586
     - 2,316 s, 30.0 GB
   * - 2 (bounded at 8)
     - 526 / 2,673
     - 13,276 / 4,614 / 3,932 / 457 / ... / 53 / 16 / 16
     - 2,595 s
   * - 3 (bounded at 8)
     - 535 / 2,680
     - 13,196 / 4,782 / 4,001 / 576 / 137 / 54 / 22 / 21 / 20
     - 2,903 s

Each round routed the whole set again, and its last markers (M2 shorts and
end-of-line keep-outs) came out at new places, so the release list barely
grew and the count did not fall. The stage was stopped in its fourth round.
Two trials on the third round's database then routed only the nets around
its 20 markers, with every other wire held:

- The 20 nets that the markers name, with their guides taken from the
  placed database (the route does not keep the guides of the nets it
  draws): 330 / 102 / 77 / 37 / 37 violations, stopped. The named nets had
  no room to move around held neighbours.
- The 453 nets with wiring within 0.5 um of a marker on its layer or the
  layers next to it (``flow/marker_nets.tcl``), on 3 threads beside the
  stage below: 2,601 violations at 60% of the first iteration after 20
  minutes, stopped when the machine had 4 GB of memory left.

The stage now runs its first round bounded at eight iterations, and each
later round starts from the last one's wiring with the nets within 0.5 um of
its markers released (``CONTINUE=1`` in ``flow/eco_route_rounds.sh``, with
``flow/dump_guides.tcl`` and a ``GUIDES`` list for ``flow/eco_route.tcl``).
``make reroute THREADS=14``:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets held / routed
     - Violations after each iteration
     - Time
   * - 1 (bounded at 8)
     - 76,204 / 2,408
     - 11,915 / 3,951 / 3,086 / 586 / 195 / 126 / 98 / 91 / 91
     - 2,435 s, 30.6 GB
   * - 2 (from round 1, bounded at 8)
     - 76,283 / 2,329 (within 0.5 um of 91 markers)
     - 15,186 / 7,086 / 6,594 / 1,768 / 810 / 451 / 216 / 167 / 130
     - 2,821 s

The first four iterations gave the same counts as on 12 threads. The second
run wrote its round logs and reports under the same names, so those of the
first settings' first two rounds are gone and their counts above come from
the console.

The stage was stopped after its second round, which ended worse than the
first. It released 2,329 nets for 91 markers, about as many as the first
round routed, because the 0.5 um margin on three layers takes in most of
the wiring of the repaired regions. Its 130 markers are M2 to M4 shorts (35),
end-of-line keep-outs (60) and spacing (18), the same kinds as before. Two
causes are left to separate: held wires that leave a released net no way
round, and the margin's size. A plain incremental ``detailed_route`` of the
repair's nets, which may move any wire as the base's route did, is the other
way; on this block it tiles the whole die in each iteration (about 45
minutes and 35 GB an iteration in runs/16).

A scratch round from the first round's wiring with a 0.2 um margin
released 1,083 nets for the same 91 markers and read 8,777 / 3,687 / 2,950 /
1,047 / 470 / 253 violations after six iterations on 14 threads (33
minutes), so a smaller margin alone still routes far more than the markers
need. It was stopped there.

``flow/marker_nets.tcl`` was seen to stop on a report without markers
(``no marker box read from empty.rpt``), and ``flow/dump_guides.tcl`` on a
list naming a net that the database lacks (``no_such_net_xyz``).

What the stages change
----------------------

The finish still takes the fixed database of runs/17 (``9_fix.odb``), so
the final database, GDS, views and both sign-offs are those of the release
run (runs/18), and the repair and the route are built only when named. The
route scripts' new options change the content of inputs of the ECO
revision's route stage, which ``make signoff`` therefore runs again, with
its default settings.

Not run
-------

A converged route of the repair, and with it the extraction, sign-off and
own checks of the repaired base; the ECO revision on it.
