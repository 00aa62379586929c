Command-selection loop slack
============================

The loop runs from the registered eligibility flags of each queue entry
through the pick and the bank timers back to the same flags. Its worst slack
is recorded here for every change to its RTL or to the flow that times it,
at SS with the 5% derates and 40 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Change
     - Where measured
     - Worst loop slack (ps)
     - Worst loop path
   * - First back end: one grant vector, then a decode to banks
     - back end alone, placed with estimated wires, ideal clock
     - -107
     - entry flags, pick, grant decode, bank timers, entry flags
   * - Bank selects decoded per command class; the insert uses the free
       slot's own logic
     - the same
     - -9 to -18 (two runs)
     - the same
   * - Activate match registered per entry; starvation count and open row
       taken off the issue
     - the same
     - -23, one endpoint -80 with weak cells left unsized
     - the same
   * - Whole design, first placement, one repair sweep (depth 28)
     - ``make place``, commit 27a4c9d, runs/01
     - -199.7
     - ``channel0.entry_access_ready[18]`` to ``[22]``, 24 levels, ``BUFx2``
       at fanout 10 and ``AND4x1`` at 184 ps of slew
   * - Repair sweeps repeated until they stop gaining (depth 28)
     - ``make place``, commit 3336afe, runs/02
     - -3.0
     - ``channel0.entry_access_ready[20]``
   * - Queue depth 24
     - ``make place``, commit 9ea53b0, runs/06
     - -4.8
     - ``channel0.entry_access_ready[3]`` to ``channel0.entry_other_ready[9]``

   * - Queue fields on the free clock with a load enable in place of
       their per-entry clock gates (trial, not kept)
     - ``make place`` on a copy of commit dfae52f with the change, runs/18
     - +46.7 (+58.0 for the same stage of the kept RTL)
     - the placement's global route ended with an overflow of 25 after 50
       extra iterations, and the outline grew past the goal; see runs/18

   * - Sizing and buffering on the routed base, on the route's SPEF
       (stage; its route has not converged)
     - ``make repair``, commit f7b6acb with the stage, runs/19
     - -39.4 (the resizer's estimate; -67.3 before)
     - endpoint ``channel1.entry_access_ready[0]``

   * - Core reset that keeps the metadata cache (no change in the loop's
       RTL), laid out again from synthesis
     - ``make finish`` and the whole sign-off, commit 260b966, runs/20
     - +55.6 at placement, +10.8 after the tree, -24.6 at the global route,
       -64.4 at sign-off
     - ``channel0.queue.entry_bank[1]`` to
       ``channel0.entry_access_ready[16]``

   * - Shift constraints for ``presetn``; the base laid out again from the
       tree (no change in the loop's RTL or placement)
     - ``make finish`` from the tree and the whole sign-off, commits 7a01cac
       and 8049ab4, runs/21
     - +10.8 after the tree, -35.3 at the global route, -82.0 at sign-off
     - ``channel0.queue.entry_bank[1]`` to
       ``channel0.entry_access_ready[16]``

The back-end rows come from the unit's own synthesis and placement harness,
which is not part of the repository, with SLVT logic and LVT flops. The
whole-design rows come from the project's flow, which synthesises in LVT and
lets timing repair move cells of the loop to SLVT (4.2% of all cells at
depth 28, 3.2% at 24).
