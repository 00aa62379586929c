ECO patch search that repeats on any machine
============================================

The ECO sign-off's frozen check compares the ECO revision's final database
with the base's, and its exceptions name the base gates that the layout
patch removes. Those names come from the patch report of one run, so the
patch search must give the same patch wherever the flow runs on the same
base database. Before commit c6ce43f it did not: its z3 proofs stopped at a
5 s time-out, each round stopped proving after 1,200 s, and an ABC proof
that ran out of time counted as undecided, so a faster or slower machine
could prove other reuses of base nets and leave other base gates alive.

Commit c6ce43f makes the patch a function of the two netlists, the options
and the tools' versions (``flow/eco_patch.py``):

- z3 stops a proof at a resource count, ``--rlimit`` 2,500,000, about 5 s
  on this machine for the pigeonhole problems used to set it;
- a round starts no further z3 proof once 200 of its proofs were undecided
  (``--undecided``), in place of the 1,200 s of proving a round;
- Python's string hashing is fixed (``PYTHONHASHSEED=0``), since sets of
  names are walked in hash order;
- the wall-clock limits stop a run that has gone on too long as a failure,
  with no patch: one z3 answer (``--answer-time``, 600 s), one ABC proof
  (``--proof-time``, 1,200 s in the layout stage) and the whole search
  (``--time-limit``, now 7,200 s in the layout stage, was 2,700 s).

Repeat runs
-----------

The patch alone (the first part of ``flow/eco.tcl``, in a scratch folder,
one OpenROAD thread), each pair on the same database, one run on a free
core and one on a single core shared with a busy loop:

.. list-table::
   :header-rows: 1

   * - Database
     - Free core
     - Shared core
     - Patch
   * - ``build/flow/4_scan.odb`` (scan flops, before placement)
     - 580 s
     - 1,228 s
     - 5 rounds, 192 mapped cells and one register, 20 removed
   * - ``build/flow/10_final.odb`` of this run (the layout stage's own
       patch, beside other jobs, against a scratch run)
     - 574 s
     - 1,451 s
     - 4 rounds, 201 mapped cells and one register, 22 removed

In each pair ``patch.tcl`` was identical byte for byte (``cmp``), and the
reports and logs differed only in their times. The same patch with
``--time-limit 0`` stopped with ``no proved patch within 0 s, after 0
rounds`` and wrote no patch.

Base layout
-----------

``make gds THREADS=13`` at c6ce43f laid the base out from synthesis, with
the RTL of 21b2f90 as in runs/22, in 2 h 13 min. Every stage figure that
runs/22 records came out the same:

.. list-table::
   :header-rows: 1

   * - Stage, at SS in ``func``
     - This run (runs/22 the same)
   * - detailed placement, WNS / loop
     - +6.3 ps / +41.3 ps
   * - clock tree after repair, WNS / TNS / loop / hold
     - -29.6 ps / -2.12 ns / +25.3 ps / +5.0 ps
   * - global route after repair, WNS / TNS / loop / hold
     - -76.7 ps / -5.41 ns / -16.1 ps / +5.0 ps
   * - detailed route, violations after iterations 0 to 7
     - 38,920 / 8,883 / 7,869 / 232 / 6 / 4 / 4 / 0 (4,549 s, 38.0 GB on
       13 threads; runs/22 10,840 s on 10 threads)
   * - flavour fixes: WNS / TNS / hold / pins over slew, swaps
     - -83.1 ps / -8.42 ns / -1.1 ps / 39; 700 setup, 21 slew and 17 hold
       swaps

``make views THREADS=3`` wrote the three corners' views.

``signoff run signoff/kauri_sched.toml -j 3 --record`` at c6ce43f on this
build::

    SIGNOFF OPEN kauri_sched (not signed off): 25 passed; open: drc, slack, electrical

Its excerpt (``signoff/excerpt.md``) reads the same figures as the run of
runs/22 at aa74560 line for line, the check times aside: setup at SS in
``func`` -82.2 ps on 403 of 21,888 endpoints, hold at FF -1.14 ps on 3,
39 pins over slew, one over capacitance, 4 ``M4.W.5`` and 14 ``M4.S.2``
markers, 64.09 mW. The own checks, ``make own-checks THREADS=2`` with
``make -o`` naming the build's databases, also read as in runs/22: scan
shift through 16 chains, ``make xprop-sim`` and the targets pass (outline
221.40 x 171.18 um, 52.4% at the start, SLVT 19.9% of 78,003 cells), and the
loop skew check fails at 22.9 ps against 20 ps, register spread 85.9 ps.

ECO revision
------------

``make eco-layout THREADS=8`` and ``make eco-gds THREADS=10``, then ``make
eco-views THREADS=3``, at c6ce43f on the base above:

- Patch: 4 rounds, proved by ABC, 574 s; 202 cells, one of them a register
  (``channel1.banks.holds_priority``), 22 base gates removed: the 16 of
  runs/22 and ``_79273_``, ``_79287_``, ``_79290_``, ``_79292_``,
  ``_79296_`` and ``_79297_``. Repair added 2 buffers; the stage's budget
  count is 204 of 400, none resized or moved. The whole stage took 813 s.
- Route in rounds (``flow/eco_route_rounds.sh``): round 1 (3 iterations)
  ended on 313 violations, round 2 (276 nets released, 8 iterations) on 13,
  round 3 (282 released, 8 iterations) on 49, and round 4 (298 released,
  unbounded) on 0 after 13 iterations; 4,147 s and 20.2 GB on 10 threads.
- ``make eco-budget``: 204 added, 0 resized, 0 moved, 22 removed, pass
  against 400. ``make eco-scan-sim``: 16 chains pass, with the new register in its chain.

The frozen exceptions of ``signoff/kauri_sched_eco.toml`` were taken from
this patch's report (commit ed24d0b). ``signoff run
signoff/kauri_sched_eco.toml --only frozen -j 2`` on this build, before that
commit with the same list: PASS, 7 of 7 items, 22 placement exceptions and
one clock-tree exception used.

``signoff run signoff/kauri_sched_eco.toml -j 13 --record`` at ed24d0b on
this build, 36 minutes::

    SIGNOFF FAIL kauri_sched_eco (not signed off): 26 passed; failed: slack; open: drc, electrical
    fail output_setup/func/SS: -0.003104 ns, core_reset_held$_DFF_P_/QN to fill_req_write;
         1 of 234 endpoints miss
    open setup/func/SS: -0.45656 ns, channel1.entry_access_ready[2]$_SDFF_PP0_/QN to
         channel1.entry_other_ready[1]$_SDFF_PP0_/D; 762 of 21890 endpoints miss, by 52.49 ns in all
    open hold/func/FF: -0.00114 ns, channel1.lookup/new_tag[59]$_SDFF_PP0_/QN to
         channel1.lookup/tag_memory.memory/wd_in[110]; 2 of 21883 endpoints miss (shift the same)
    open slew/func/SS: 85 pins over; worst _52640_/A2 0.4158 ns (shift the same)
    open capacitance/func/FF: 1 pins over; worst _46941_/Y 23.49 fF (shift the same)
    open rule/M4.S.2: 14 and rule/M4.W.5: 4, the base's markers

Frozen, routing, LVS, clocks and goals pass; power 64.10 mW, IR drop 2.90%
on VDD; mutants 90% with the three survivors of runs/22.

The outputs' reset gating, which the patch of runs/22 met at +3.3 ps and
the base meets at +15.7 ps, misses by 3.1 ps. OpenSTA on the SS views of
both final databases (the sign-off's constraints of ``func``, propagated
clocks) shows the same path, ``core_reset_held`` through ``_45556_``,
``_45560_``, four buffers and ``_87295_`` to ``output337`` and
``fill_req_write``, with a load more on the flop: the patch reads
``core_reset_held``'s QN itself through an INVx1 (``eco_gate_196``), which
takes the net from 1.75 to 4.02 fF and the flop's clock-to-Q from 69.0 to
83.9 ps, and the arrival at the port from 889.6 to 908.0 ps, against a
required time of 905.3 and 904.9 ps. A patch that reads a buffered copy of
the flop's output would mend it; that is a new ECO layout and route, which
this run does not make, so the item is on ``signoff/pending`` with its
figure.

With that row added (b7a8844), ``signoff run signoff/kauri_sched_eco.toml
-j 14 --record`` on the same build, beside CI, 38 minutes::

    SIGNOFF OPEN kauri_sched_eco (not signed off): 26 passed; open: drc, slack, electrical

with the figures of the run above (``signoff/excerpt_eco.md``).

Setup of the ECO revision is -456.6 ps, against -263.6 ps with the patch of
runs/22 on the same base. Its worst path runs from channel 1's own
``entry_access_ready[2]`` through the pick logic, the patch's OR tree
(``eco_gate_127``, ``eco_gate_129``, ``eco_gate_134``) and the new window
logic back into channel 1's ``entry_other_ready[1]``; the ECO RTL adds the
channels' candidate flags to the shared four-activate count within the
cycle, as the pending row says.

Not run
-------

- ``make signoff`` as one command: its parts ran side by side on this
  build (the two sign-offs, ``make own-checks``, ``make eco-budget
  eco-scan-sim``), each after ``make gds views eco-gds eco-views
  eco-synth`` had built what it reads.


CI
--

``.ci/run`` on a clean clone of b7a8844 with an empty ``HOME`` passed in
1,572 s (function part 1,143 s, flow through placement 1,403 s, early check
167 s), beside the second ECO sign-off on 14 cores.
