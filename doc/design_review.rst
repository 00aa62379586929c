Design review
=============

The architecture was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, and the design's own hazards. Every finding below came
with a failing case and has been fixed in the specification. The last two
columns name what shows that the fix holds. Model checks are invariants and
assertions of the Murphi models described in *Kauri-SCHED protocol models*.
Runs that do not exist yet are marked "to be named".

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 19 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Model check
     - Bench or flow run
   * - R1
     - Write hits W0 and W1 to way 1 of set S in cycles 0 and 1. The macros
       have no write mask, so W0 must write 64 bits at M3, but M2 kept only
       4-bit entries and the macro output already holds W1's read. An install
       rewrote the tag row from a stale copy, and a dirty victim was
       overwritten unread.
     - serious
     - M2 registers the hit way's whole word for a write. An install takes two
       slots, the first reading the tag row and the victim word, the second
       writing. The write-back takes the victim word from the first read.
     - pipeline: "cache and memory hold the latest write", "read did not
       return the latest older write", "register matches its way"
     - bench ``test=write_merge``
   * - R2
     - Write W to line M reads set S in cycle t. The install of K takes M1 in
       t+1 and replaces M's way, and in t+3 W stores M's merged word into the
       way now tagged K. A read of K that looked up S before the install misses
       and fills K into a second way.
     - serious
     - Set interlock, a write slot before an install slot, and misses to a
       waiting line join its entry.
     - pipeline: "lookup of the set beside install slot 1" and "slot 2",
       "install of a line that is already cached", "line in one way only",
       "install over a dirty register"
     - bench ``test=set_interlock,replay_order``
   * - R3
     - Bank 0 is open on row 7. X (row 9) issues PRE in cycle 4 while R (row 7)
       is queued with a row-hit bit from an M1 compare, so R's RD goes to a
       precharging bank in cycle 6. A write in M1 also missed its dependency on
       a read of the same line still in M2.
     - serious
     - The row-hit bit is taken at insertion from the bank state as that
       cycle's pick leaves it, a PRE clears its bank's bits, and the same-line
       compare covers M2 and M3.
     - pipeline: "request overtook an older request of its line" (requests
       leave M3 in arrival order). Row-hit bits are not modelled.
     - bench ``test=row_hit_race`` (PRE and ACT to a bank while a request to it is
       in M1 to M3, checked by the DRAM timing-rule monitor)
   * - R4
     - With 31 entries used and ``phy0_blocked`` high, hit reads accepted in
       cycles 0 to 3 find the queue full at M3 and are dropped. Cleared-line
       completions beside queue completions overflow a FIFO that drains one a
       cycle, and ``l2_cpl`` has no ``ready``.
     - serious
     - Admission credits at M1 for a queue entry, a miss-buffer entry and a
       completion slot. Queue completions keep priority.
     - pipeline: "request reached M3 with no queue entry", "cleared completion
       with no FIFO entry", "miss buffer overflow"
     - bench ``test=blocked`` (``blocked`` held high with a full queue and a
       full miss buffer, cleared reads beside single-burst reads)
   * - R5
     - Installing A evicts dirty V. V's write-back waits on a separate port
       while a new miss of V sends its fill, and memory returns V's old
       metadata.
     - serious
     - Fill requests and write-backs share one ordered port, and the memory
       side answers in order.
     - messages: "fill overtook the write-back of its line", "cache and
       memory hold the latest write"
     - bench ``test=fill_order`` (``fill_req_ready`` held low across an eviction
       and a re-miss of the same line)
   * - R6
     - ``l2_req0_ready`` stays high for one to three edges after ``rst_n``
       falls, so a request accepted then is lost. A fill response from before
       the reset is installed as a later miss's line. Banks leave reset closed
       while the device keeps rows open.
     - serious
     - ``ready`` and ``valid`` outputs are gated by the asynchronously asserted
       reset, fill responses carry their request's tag, the fill agent is
       reset with ``rst_n``, and banks start unknown with a precharge first and
       every timer at its largest value.
     - not modelled, as the models start from reset
     - bench ``test=resets`` (each reset alone in mid-traffic, an access in the
       first cycle after it)
   * - R7
     - At SS a gate at fanout four takes about 39 ps in LVT and 31.5 ps in
       SLVT. Thirty LVT levels with LVT flops need about 1,390 ps of the
       1,250 ps cycle, and an all-SLVT loop with SLVT flops brings the SLVT
       share to about 36%.
     - serious
     - LVT flops, at most 28 SLVT levels in the loop with about 100 ps for
       wire, and an SLVT share near a quarter, counted at every placement.
     - none
     - placement runs recorded in *Command-selection loop slack* (runs), with
       the Vt count of ``scripts/vt_share.tcl`` at every placement
   * - R8
     - Every lookup reads all four data macros and a write hit needs a second
       slot, so back-to-back writes, cleared writes most of all, run at half
       the port rate.
     - serious
     - One write-combining register per channel. Writes within a 2 KB page
       are accepted at one a cycle, and writes to alternating pages at one per
       two cycles.
     - the pipeline model checks that the register keeps data correct, not the
       rates
     - bench ``test=latency,write_rate``, which prints both acceptance rates
   * - R9
     - A read that needs PRE on bank 2 never wins while a row hit is eligible
       every cycle.
     - minor
     - The ``AGE_LIMIT`` register bounds how long a row miss waits before the
       row-hit preference yields to it. The reference model follows the same
       rule.
     - none
     - bench ``test=age_limit,overdue``
   * - R10
     - Holding the command register kept ``cmd_valid`` high in a blocked
       cycle, so one RD appeared twice.
     - minor
     - ``cmd_valid`` loads the issue every cycle.
     - none
     - bench ``test=blocked`` (``blocked`` toggling every cycle against the
       reference model)
   * - R11
     - About 9,000 flops and a realistic 0.10 um2 average cell give 7,400 um2
       of standard cells, 55% in the first 195 x 150 um core.
     - minor
     - Start at about 200 x 154 um and redo the outline from the first
       synthesis.
     - none
     - the floorplan run and ``scripts/check_floorplan.tcl`` (outline and
       utilization from the synthesized netlist)
   * - R12
     - If "both channels want the last activate" is computed combinationally
       across the centre line, each channel's eligibility waits for the
       other's, about 170 ps more in the pick loop.
     - minor
     - The ECO's cross-channel inputs come from flops, and at a combined count
       of three only the channel that holds priority may activate (ECO
       revision section of the specification).
     - none
     - ECO bench ``test=eco_window`` (priority at the last place); the ECO
       revision's sign-off timing run is still to be made
   * - R13
     - Channel 0 takes A1 (read of page P, miss), B1 (read of page Q, miss) and
       A2 (write of P line 5, joins P's fill). P's fill comes back and A1
       replays while B1's fill is held. A new read A3 of P line 5 hits. If A2
       were ordered behind B1 and the same-line compare saw only the queue and
       M2 to M3, A3's RD would issue before A2's WR and return the old burst
       count.
     - serious
     - None needed. Replays are ordered only among entries in state replay, so
       A2 replays right after A1, and a lookup of a line that still has a
       replay entry is written behind it in the miss buffer.
     - pipeline: "read did not return the latest older write"
     - bench ``test=set_interlock,replay_order``: 24 placements of A3, then
       11 release distances with B1 held by the install of page R in Q's set
       while a queue credit returns, so that A3 reaches M3 while A2 waits to
       replay. The run fails unless that cycle is reached, and checks the
       scoreboard's line order and burst count
   * - R14
     - Lines 0x0_0000_0000 and 0x0_2000_0000 of one channel have different
       metadata but the same bank, row and column, so the second write
       destroys the first.
     - serious
     - The L2 port carries the channel-local address and ``A[33:29]`` must be
       zero. The crossbar removes the device and channel select bits.
     - none
     - port rule on every accepted request in every run, seen failing with
       ``+bad_address``
   * - R15
     - Single-burst row-hit reads on four bank groups arrive every cycle. An
       older request to another row of a fifth bank, or an older write to an
       open row behind the reads' read-to-write timer, never issues, because
       any eligible column command wins and the age limit only enables a PRE.
     - serious
     - The channel counts how long its oldest entry has been oldest. From
       ``age_limit`` cycles on, only that entry may issue, and a starving bank
       holds back none of its column commands.
     - none
     - bench ``test=age_limit,overdue`` (the row miss waits 2 cycles beyond
       ``age_limit``, the write 7, equal to the derived bounds)
   * - R16
     - Bank 3 has row 7 open when the PHY must refresh. ``blocked`` only
       suppresses commands, so the PHY either refreshes an open bank or
       precharges it behind the scheduler's back, after which an RD goes to a
       closed bank.
     - serious
     - ``phyN_refresh_request`` and ``phyN_refresh_ack``. The scheduler
       precharges every bank, waits ``t_rp``, acknowledges and issues nothing
       until the request falls. Banks are closed afterwards.
     - none
     - bench ``test=refresh`` (refresh agent and monitor rules on the
       handshake, PRE order and first command after a refresh)
   * - R17
     - In the ECO revision, three ACTs are in the shared window and only
       channel 1 wants the fourth. It issues in cycle t while channel 0 gains a
       candidate, and channel 0's registered view of the other count does not
       yet hold that ACT, so it issues a fifth in t+1.
     - serious
     - Each channel exports a flag that it may activate in the current cycle,
       the OR of its entries' registered ACT flags, which the other channel
       counts as an issued ACT in ECO mode (ECO revision section of the
       specification).
     - none
     - ECO bench ``test=eco_window``: channel 0's third request swept from
       offset 5 to 14 after ACTs at T, T+4 and T+9, each checked against the
       cycles the rule gives, with the activate window monitor on both PHY
       ports
   * - R18
     - A write of line L with 3 bursts completes, the word of L's page is
       dirty in the cache, and a core reset alone follows. The reset cleared
       the dirty bits and the walk wrote every tag invalid, so a later read of
       L fetched the memory side's stale entry and issued 2 RDs.
     - serious
     - A core reset alone keeps the metadata cache, the write-combining
       register and the write-backs in the block. Only a cold reset, with
       ``presetn`` also low, clears them and walks the tags (Clocks and
       resets).
     - none
     - bench ``test=reset_keeps_writes``
   * - R19
     - With the cache kept, the write-combining register holds line A's
       dirty word, and a write hit to another set merges at M3 in cycle r
       with an eviction write of A due. ``rst_n`` falls late in cycle r. The
       synchronizer's reset reaches the data macro's write enable before the
       edge but the register's enable after it, so the macro keeps A's old
       word, the register takes the new merge, and A's completed write is
       lost.
     - serious
     - The core logic takes its reset through two flops and holds it for a
       second edge, so it changes only at edges. The fill request port holds
       back a write-back only while that reset is asserted, so the port and
       the miss buffer agree on every transfer.
     - none
     - bench ``test=reset_keeps_writes`` (resets timed against the model in
       mid-traffic); the torn edge itself is shown by reasoning only
   * - R20
     - Slot 2 of an install writes the macros in the last cycle before the
       logic's reset, and the reset clears the M2 and M3 slot-2 flags, so the
       replacement row keeps the old victim dirty and a later install writes
       the new line's word back.
     - minor
     - The slot-2 flags and the M2 and M3 addresses are cleared only by a
       cold reset, so the row write lands during the reset.
     - none
     - bench ``test=reset_keeps_writes``: resets 0, 1 and 2 cycles after a
       slot 2, then new pages in the set
