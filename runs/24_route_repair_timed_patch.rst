Repair on the extracted route, and an ECO patch that keeps to its own registers
================================================================================

The layouts of runs/23 carried the core reset and port gates correctly, but
both revisions missed more than the release run (runs/17, runs/18) had: the
base read -82.2 ps of setup, -1.14 ps of hold at FF, 39 pins over slew, one
pin over capacitance and four ``M4.W.5`` markers at two unstubbed macro
pins, and the ECO revision -456.6 ps of setup and 85 pins over slew. This
run mends each cause on the routed base of runs/23 (the build of c6ce43f)
and makes the ECO revision again on the result.

Base: repair on the route's SPEF
--------------------------------

The flavour fixes leave paths through weak drivers on long wires, drivers
over the limits that are SLVT already, and hold paths with no cell left to
slow. The flow had a sizing and buffering repair (runs/19) whose route did
not converge. Its first round had to route 2,408 nets, because
``repair_timing`` takes the wire off every net around a cell that it tries
to resize, whether the move is kept or undone. A trial on the fixed database
counted 79,199 wired nets before a sizing-only repair and 78,492 after it,
for 349 moves of which 254 stayed, while ``replace_cell`` in the same
session, incremental global route or not, kept every wire.

The repair is now two sessions (commit 1354eae):

- ``flow/route_sizing.tcl`` runs ``repair_timing -setup`` with sizes and
  flavours only, no margin and every violating endpoint, on the fixed
  database with the route's SPEF, and writes the resized cells. It chose
  214 on 8 threads, the same list as on 3.
- ``flow/route_repair.tcl`` sets those sizes on the fixed database by
  ``replace_cell``, reads the SPEF, repairs slew and capacitance with a 5%
  margin and hold at FF with 2 ps, legalizes the added and resized cells
  with every other cell locked, and draws the stubs of the macros' unloaded
  pins. The nets whose wires leave no room for a stub lose them, so the
  route goes round the stubs.

Trials of the sizing on the same database, before the flow took it:

.. list-table::
   :header-rows: 1

   * - Margin, endpoints repaired
     - Setup after sizing (estimate)
     - Cells resized, of them another footprint
   * - 10 ps, worst only (``-repair_tns 0``)
     - -47.0 ps on 79 endpoints
     - 430, 176
   * - 0 ps, all
     - -34.8 ps on 21 endpoints
     - 214, 191
   * - 5 ps, 30%
     - -34.8 ps on 19 endpoints
     - 243, 204

``make repair THREADS=8``::

    route_repair: sized setup -42.5 ps on 122 endpoints, hold -1.1 ps on 2 endpoints
    [INFO RSZ-0034] Found 44 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 64 buffers in 45 nets.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    route_repair: hold repaired setup -42.5 ps on 122 endpoints, hold 2.1 ps on 0 endpoints
    pin_stubs: no room for channel1.queue.narrow_payload.payload.macro/rdata_out[17]: _41938_ at 159549 3888 161880 3912
    pin_stubs: no room for channel1.queue.narrow_payload.payload.macro/rdata_out[27]: _00360_ at 161853 4848 161880 4872
    pin_stubs: 194 stubs drawn
    route_repair: 87 cells added, 192 resized, 149 moved, 657 nets to route again (501 had wires), 2 for stubs, 659 without a wire in all

The setup figure after ``replace_cell`` (-42.5 ps) is worse than the sizing
session's own (-34.8 ps), because the resized cells' nets keep their
extracted wiring here and were estimated there.

The changed nets are routed by ``flow/eco_route_rounds.sh`` with every
other wire held, with the ECO revision's settings (a first round bounded at
three iterations, then rounds from the repaired database with the nets of
the last markers released). ``make reroute THREADS=11``:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets released / routed
     - Violations at the end
     - Time
   * - 1 (bounded at 3)
     - 0 / 659
     - 46
     - 783 s
   * - 2
     - 62 / 691
     - 0
     - 906 s

The stage took 1,716 s and 26.9 GB. The finish now takes this database,
and found no unloaded pin left without a stub.

Base sign-off
-------------

The whole ``signoff run`` of the base with ``--record``, at ``-j 8``, read
SIGNOFF FAIL on the first run only because five pending rows had nothing
left under them (hold, both slew rows, capacitance, ``M4.W.5``). With those
rows removed and the setup row given its figure (aa41d58) it read SIGNOFF
OPEN, 26 passed:

.. list-table::
   :header-rows: 1

   * - Item
     - runs/23
     - runs/24
   * - Setup at SS, ``func``
     - -82.2 ps, 403 endpoints, TNS -8.19 ns
     - -49.2 ps, 206 endpoints, TNS -2.76 ns
   * - Hold at FF
     - -1.14 ps, 3 endpoints
     - met, +2.03 ps
   * - Pins over slew at SS / capacitance at FF
     - 39 / 1
     - 0 / 0
   * - DRC
     - 14 ``M4.S.2``, 4 ``M4.W.5``
     - 14 ``M4.S.2`` at the same places inside the kit's abstracts
   * - Power / IR drop on VDD
     - 64.09 mW / 2.90%
     - 64.10 mW / 2.90%

The worst setup path is now the input ``phy1_blocked`` into channel 1's
queue: after the 810 ps input delay the port budget leaves 331 ps, and the
input reaches every queue entry through a tree of ``BUFx16f`` and
``BUFx12f`` buffers at fanout 10, 295 ps from the port to the last one.
Sizing alone cannot shorten it.

ECO revision: a patch that keeps to its own registers
-----------------------------------------------------

On the layout of runs/23 the ECO revision's worst path ran from channel 1's
ready flags through the pick logic into the patch, at 1.19 ns, and then
through six to nine patch gates into the shared window's logic. The late
base nets were channel 1's activate bank bits, the select of the window
multiplexer that the ECO RTL adds (``activate_any ? shared_open_activated :
shared_open``), and the patch search had also reused base nets of equal
function that read other registers (pick logic that reduces to an OR of
flags). Commit bf85f12 changes the search in three ways, each a function of
the netlists alone:

- a reused base net or cover must read only the free points (registers,
  macros, ports, clock gates) of the ECO net's own cone, and the shallowest
  such net by logic levels is tried first; where the patch needs a net's
  complement, it reads the net ahead of a base inverter and inverts it
  itself;
- an output whose latest input is one net becomes a multiplexer on that
  net between the two cofactors of its cone, so ABC maps the late select
  last, and the mapping is proved against the plain patch;
- a base net with more than four patch loads is read through one buffer of
  the patch.

Scratch trials timed the placed patch at SS with the base nets on the base
SPEF and the patch nets estimated. That timing is optimistic (it read
-232.3 ps for the patch of runs/23, whose sign-off read -456.6 ps), so only
differences between trials count:

.. list-table::
   :header-rows: 1

   * - Search
     - Base
     - Mapped cells, removed
     - Scratch setup
   * - runs/23
     - runs/23
     - 201, 22
     - -232.3 ps on 457 endpoints
   * - own registers only
     - runs/23
     - 191, 22
     - -215.4 ps on 432 endpoints
   * - and the late-input split and fanout buffer
     - runs/23
     - 209, 22
     - -127.4 ps on 457 endpoints
   * - runs/23, with the fanout buffer
     - runs/24
     - 198, 22
     - -222.6 ps on 244 endpoints
   * - bf85f12
     - runs/24
     - 207, 23
     - -114.1 ps on 243 endpoints

A depth limit taken from the ECO netlist's own levels was tried first and
dropped: the generic ECO netlist is 25 to 45 levels deeper than the base,
and the search copied 32 endpoints whole before it was stopped. Arrival
times passed to ABC did not improve its mapping. Two runs of the search on
the same database gave byte-identical ``patch.tcl`` files.

On the repaired base the ECO stage met two faults of its own, both from the
base's new state:

- Slew repair upsized the mode bit's inverter, a base cell outside the
  placement region, into the fill there (DPL-0033). The patch's fanout
  buffer now keeps the repair off it; holding every base cell during slew
  repair instead stopped the stage with RSZ-3006 (ba49b17).
- The repaired base keeps no guides, because its reroute clears them on
  every net it holds, and the ECO route stopped on base nets without a
  global route, first on a net across a new cell's pins and then on a net
  that its second round released. The global router passes over nets with
  wires, so the stage now detaches every wire for one global route of the
  whole block and attaches them again (af434d0).

ECO layout
----------

``make eco-layout`` at af434d0 on the repaired base, then ``make
eco-droute THREADS=10``: the patch of 207 cells and one register, 23 base
gates removed, 4 repair buffers, 212 of the 400 cells in all (``BUDGET
PASS``), with no base cell resized or moved. The patch search took 444 s and
gave the same ``patch.tcl`` as the scratch runs. The route's rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets released
     - Violations at the end
   * - 1 (bounded at 3)
     - 0
     - 379
   * - 2 (bounded at 8)
     - 296
     - 126
   * - 3 (bounded at 8)
     - 335
     - 133

Most markers of the second round lay within 10 um of (45, 25) um, where
the patch's cells sit close together. The fourth round, unbounded, fell
from 5,039 violations to 47 in 16 iterations, the last three at 47, and
was stopped there, so the ECO revision has no final database from this
run.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ba49b17 with an empty ``HOME`` passed in
1,248 s beside the whole base sign-off and the ECO layout stage: the
function part 1,018 s, the flow through placement 1,120 s and the early
check 126 s. On a clean clone of b0da60c, beside the ECO route on ten
cores, it passed in 1,327 s (1,057 s, 1,185 s and 140 s).

Not run
-------

The end of the ECO revision's route, its final database, views and whole
sign-off on the repaired base, and ``make signoff`` as one command.
