Core reset that keeps the metadata cache, laid out again from synthesis
=======================================================================

A core reset alone used to clear the replacement rows (with their dirty
bits), the write-combining register and both write-back registers, and the
tag walk then wrote every tag invalid. A write of 3 bursts that had completed
before the reset was then read back with the memory side's stale 2. The RTL
now keeps the cache through a core reset alone and clears it only on a cold
reset, with ``presetn`` also low (Clocks and resets in *Kauri-SCHED
specification*, rows R18 to R20 of the review table). Because every flop of
the lookup's replacement rows changed its reset, the base was laid out again
from synthesis in one ``make finish`` (commit 260b966's RTL), and the ECO
revision was made again on the new final database. Threads: 12 for the base
up to the finish, 5 for the views, 6 for the ECO revision, ``-j 6`` for the
sign-off.

Function
--------

The first version reset the core logic straight from the synchronizer, as
before. A review of the change worked a reset that falls late in a cycle in
which a merge and an eviction write are both due: the synchronizer's
asynchronous assertion reaches the data macro's write enable before the edge
and the write-combining register's enable after it, so a completed write is
lost. The logic now takes its reset through two flops and one hold flop, and
the fill request port is gated by that reset, so the port and the miss buffer
agree on every transfer (R19).

``signoff run --only lock,design,bench,coverage,mutants`` passed on the
commit with 16 of 16 bench runs. The new ``test=reset_keeps_writes`` failed on
the earlier RTL (ready 259 cycles after a core reset alone, and with that
limit lifted in a scratch copy a read of a line written with 3 bursts
completed with 0). ``l2_req*_ready`` rose 8 to 28 cycles after each core
reset alone. The mutant run left one survivor in the new logic, ``!reset``
stuck at 1 in ``slot2_go``; the test gained resets that meet an install's
slot 2, and the mutant then failed in a scratch copy::

    BENCH FAIL resets,reset_keeps_writes, cycle 13313, phase core reset from 0 cycles
    after slot 2 of an install of channel 0: design and model differ: fill_req_valid
    design 1 model 0; fill_req_addr design 401d model 0;

Base layout
-----------

The stage figures are close to those of runs/17. The detailed route converged
one iteration sooner and took 70 minutes and 36.9 GB on 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage, at SS in ``func``
     - runs/17 (earlier RTL)
     - This run
   * - synthesis, cells
     - 72,033
     - 71,507
   * - detailed placement, WNS / loop
     - -1.1 ps / +58.0 ps
     - -11.5 ps (``phy0_blocked`` input) / +55.6 ps
   * - clock tree after repair, WNS / TNS / loop
     - -48.9 ps / -2.1 ns / +9.6 ps
     - -55.7 ps / -2.49 ns / +10.8 ps
   * - global route after repair, WNS / TNS / loop, overflow
     - -46.3 ps / -3.32 ns / -21.7 ps, none
     - -45.0 ps / -4.37 ns / -24.6 ps, none
   * - detailed route, violations after each iteration
     - 38,985 / 8,432 / 6,921 / 292 / 8 / 0
     - 39,926 / 8,359 / 6,795 / 328 / 4 / 0
   * - routed, before the flavour fixes: WNS / TNS / hold / pins over slew
     - -71.5 ps / -9.58 ns / -1.3 ps / 177
     - -64.3 ps / -14.06 ns / -0.1 ps / 186
   * - after the flavour fixes (782 cells to SLVT for setup, 30 for slew, 2 for hold)
     - -67.3 ps / -6.14 ns / 0.0 ps / 36
     - -64.4 ps / -9.42 ns / +0.7 ps / 39

``signoff run signoff/kauri_sched.toml -j 6 --record`` on this build, 33
minutes::

    SIGNOFF FAIL kauri_sched (not signed off): 25 passed; failed: slack, electrical; open: drc
    fail setup/func/SS: -0.064412 ns, channel0.queue.entry_bank[1]$_DFF_P_/QN to
         channel0.entry_access_ready[16]$_SDFF_PP0_/D; 516 of 21873 endpoints miss, by 9.598 ns in all
    fail setup/shift/SS: -4.1586 ns, presetn to channel0.lookup/replacement[406]$_DFF_P_/D
    fail recovery/shift/SS: -2.9003 ns, presetn to core_apb_reset_sync.sync_stage[1]$_DFF_PN0_/RESETN
    fail capacitance/func/SS: 1 pins over; worst _46238_/Y 23.39 fF (at most 23.04)
    fail slew/func/SS: 40 pins over; worst _56990_/A2 0.3445 ns (at most 0.32)
    fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
    fail rule/M4.S.2: 6

With the new rows in ``signoff/pending``, ``signoff run --only
slack,electrical,drc`` on the same build read all three checks open and
nothing failed. Hold is met at every corner in both modes (+0.65 ps the least), and the PHY
output that missed by 7.4 ps now meets, so its pending row is removed. LVS,
routing, equivalence, crossings, IR drop and power (63.9 mW) pass. The loop's
setup miss is 2.9 ps smaller than in runs/17 but spread over 190 more
endpoints.

The shift-mode misses are new and come from the constraints, not the layout.
In test mode ``presetn`` bypasses its synchronizers and now reaches the core's
registers as the cold reset, and the shift SDC gives ``presetn`` an input
delay on ``pclk`` only, so the 1.25 ns bound between the domains applies to a
path that starts 4 ns into the cycle. A scratch timing session on this layout
with ``presetn`` also timed on ``clk``'s strobe and its launch on each clock
cut from the other domain met shift setup by 1,033 ps at SS, against -3,662
ps with the committed SDC in the same session, but left a removal miss of
-5.2 ps from ``presetn`` at ``core_apb_reset_sync``. That path was never
constrained on ``clk`` when the tree stage repaired shift hold. The shift SDC
is an input of the tree stage, so the fix waits for the next run from the
tree and is listed in ``signoff/pending`` meanwhile.

``make own-checks``: scan shift through all 16 chains, the four-state run and
the targets pass (SLVT 22.5% of 76,669 cells). The loop skew check fails at
222.4 ps, on the path from a queue entry's ``valid_kept`` flop to the clock
pin of a field clock gate, whose enable is checked at the gate's early clock;
in runs/17 the worst pair was register to register (45.8 ps).

ECO revision
------------

The ECO patch search stopped at once on the new RTL::

    eco_patch: ECO net test_mode has no driver and no equal in the base

The internal reset is now a multiplexer on ``test_mode``, which the search
holds at 0, so that input port has no signature to match by and was copied as
a net with no driver. ``flow/eco_patch.py`` now maps an input port of the ECO
netlist to the base's port of the same name. The next run stopped after the
repair on ``wire4165``, a buffer that repair placed at the driver's end and
that the flow moved onto the edge of the placement region, from where the
legalizer took it back out. ``flow/eco.tcl`` now moves such a buffer 2 um
inside the edge. The patch then closed in round 2, all 97 endpoints proved
by ABC: 120 cells with one register, 1 removed, and the repair's two buffers
(``make eco-budget``: 122 of 400).

The ECO route held every base wire in its first round (885 / 228 / 196 / 69
violations after its iterations) and released the nets of the last markers
in its second, which ended with none (702.6 s for the route, 777.8 s for the
stage). The finish, GDS and views followed.

``signoff run signoff/kauri_sched_eco.toml -j 8 --record``, 36 minutes:

.. list-table::
   :header-rows: 1

   * - Item
     - runs/18 (earlier RTL)
     - This run
   * - ``func`` setup at SS
     - -341.7 ps, 356 endpoints
     - -408.6 ps, 707 endpoints, TNS -35.0 ns
   * - PHY output
     - ``phy1_cmd_valid`` -22.0 ps
     - ``phy1_cmd_addr[0]`` -62.3 ps, 56 endpoints
   * - hold at FF
     - -0.075 ps on one scan path
     - met in both modes
   * - pins over slew at SS
     - 61
     - 47
   * - LVS and routing check
     - pass
     - 2 LVS shorts; 3 shorts and 4 end-of-line markers in the routing check
   * - ``frozen``
     - passes
     - fails on its list of removed cells; passes with the list mended

The shorts are between M2 wires of the ECO route, ``_17903_`` against
``net1568`` and ``_00319_`` against ``_01787_`` and ``eco_net_194_Y``: in
the ECO final DEF their segments overlap on the tracks at y = 45.40 and
45.48 um between x = 114.1 and 117.3 um, beside the register that the
patch added at the centre line, where the routing check also marks four M2
end-of-line rules between ``_21453_`` and that register. The router reported no violation at the end of its second round, and
the base's LVS passes, so the overlap comes from the held-wire route; none of
these nets is among the 79 that the second round released
(``9_droute.release.txt``), and which of them kept their base wires through
the patch was not traced in this run. A
further round with these nets released is the next step.

``frozen`` failed because ``signoff/kauri_sched_eco.toml`` still listed the
nine cells that the patch of runs/18 removed; this patch removes
``_78698_``. With the list naming that cell, ``signoff run --only frozen``
passes (7 of 7). ``make eco-budget`` passed (122 of 400) and ``make
eco-scan-sim`` passed through all 16 chains with the new register. The
capacitance pin, the shift-mode ``presetn`` paths and the 6 ``M4.S.2``
markers are the base's.

Not done in this run: a ``make signoff`` in one command, and a second run
of the tree with the shift constraints mended.
