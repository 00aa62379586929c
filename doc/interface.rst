Kauri-SCHED interface
=====================

This is what an agent at the ports of ``kauri_sched`` sees. Every output is
registered. Every output except ``apb_prdata`` drops as soon as its domain's
reset input falls, with one exception: the fill request port can offer a
write-back, also one loaded after ``rst_n`` falls, until the core logic's own
reset acts, two or three cycles of ``clk`` after ``rst_n`` falls, and at
power-up it can show a write-back of any value until then. Apart from that
write-back, the outputs of the core domain stay low until the edge at which
the core logic leaves its reset. While ``presetn`` is low,
``apb_prdata`` can hold any value until the first edge of ``pclk``. Every
field of an output port is zero in a cycle in which its ``valid`` is low
(``phyN_cmd_id`` has its own rule), so the ports can be compared cycle by
cycle against the reference model.

Ports
-----

``N`` is 0 or 1, the channel. Directions are seen from the block.

.. list-table:: L2 request ports, north edge, ``clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_reqN_valid``
     - in
     - 1
     - a request is offered
   * - ``l2_reqN_ready``
     - out
     - 1
     - the request is taken in this cycle if ``valid`` is high
   * - ``l2_reqN_write``
     - in
     - 1
     - 1 for a write
   * - ``l2_reqN_addr``
     - in
     - 34
     - byte address of the 128-byte line, bits 6:0 zero
   * - ``l2_reqN_id``
     - in
     - 10
     - returned with the completion
   * - ``l2_reqN_bursts``
     - in
     - 3
     - a write's compressed size, 0 (cleared) to 4, with 5 to 7 not allowed;
       ignored for a read

.. list-table:: L2 completion ports, north edge, ``clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_cplN_valid``
     - out
     - 1
     - a request of channel N has completed; there is no ``ready``
   * - ``l2_cplN_id``
     - out
     - 10
     - its ID
   * - ``l2_cplN_bursts``
     - out
     - 3
     - its burst count, 0 for a cleared line

.. list-table:: Metadata fill port, west edge, ``clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_req_valid``
     - out
     - 1
     - a fill request or a write-back is offered
   * - ``fill_req_ready``
     - in
     - 1
     - the memory side takes it in this cycle; it must not wait for
       ``fill_rsp_ready`` (the block can hold a response until an earlier
       write-back has left)
   * - ``fill_req_write``
     - out
     - 1
     - 1 for a write-back
   * - ``fill_req_channel``
     - out
     - 1
     - channel of the metadata line
   * - ``fill_req_addr``
     - out
     - 23
     - metadata line address ``A[33:11]``
   * - ``fill_req_tag``
     - out
     - 3
     - miss-buffer entry of a fill request, 0 for a write-back
   * - ``fill_req_data``
     - out
     - 64
     - a write-back's metadata word, 0 for a fill request
   * - ``fill_rsp_valid``
     - in
     - 1
     - a fill response is offered
   * - ``fill_rsp_ready``
     - out
     - 1
     - the block takes it in this cycle
   * - ``fill_rsp_tag``
     - in
     - 3
     - the tag of the fill request that it answers
   * - ``fill_rsp_data``
     - in
     - 64
     - the metadata word

.. list-table:: PHY ports, south edge, ``clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``phyN_cmd_valid``
     - out
     - 1
     - a command is issued in this cycle
   * - ``phyN_cmd_type``
     - out
     - 2
     - 0 ACT, 1 PRE, 2 RD, 3 WR
   * - ``phyN_cmd_bank``
     - out
     - 4
     - ``{bank group, bank}``
   * - ``phyN_cmd_addr``
     - out
     - 14
     - row for ACT, column for RD and WR (bits 5:0), 0 for PRE
   * - ``phyN_cmd_last``
     - out
     - 1
     - the last burst of its request (RD and WR only)
   * - ``phyN_cmd_id``
     - out
     - 10
     - ID of the request behind the command that was on the port two cycles
       earlier (ACT and PRE included), else 0
   * - ``phyN_blocked``
     - in
     - 1
     - the next cycle's command slot is taken; no command of this cycle's pick
       is issued
   * - ``phyN_refresh_request``
     - in
     - 1
     - close every bank and hold commands for a refresh (see the
       specification's refresh handshake)
   * - ``phyN_refresh_ack``
     - out
     - 1
     - every bank is closed and precharged for ``t_rp``; no command issues
       while the request stays high

.. list-table:: APB port, east edge, ``pclk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data in the access phase of a read, else 0; taken from the
       register at the end of the setup phase
   * - ``apb_pready``
     - out
     - 1
     - high, except while ``presetn`` is low or its synchronizer holds the
       domain in reset
   * - ``apb_pslverr``
     - out
     - 1
     - high in the access phase of an access to an unmapped address or of a
       write to ``STATUS``, else 0

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock (south centre) and its active-low reset
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - APB clock and its active-low reset (east)
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains 0 to 14 on ``clk``, chain 15 on ``pclk``

Handshakes and timing at the ports
----------------------------------

A transfer happens in a cycle in which ``valid`` and ``ready`` are both high.
``l2_reqN_ready`` is high exactly when the core domain is out of reset and
started, channel N is enabled, and its two-entry intake buffer is not full.
``fill_rsp_ready`` is high when the core domain is out of reset and the
response register is empty.

The PHY sees a command in the cycle after the one in which it was picked, and
its ID two cycles after that. ``blocked`` applies to the cycle in which it is
sampled, so a command never appears twice and is never lost: it is picked
again later.

For a cache-hit read accepted in cycle 0 with an empty channel, the first
command is on the PHY port in cycle 5, and a read of a cleared line completes
on ``l2_cplN`` in cycle 5.

Where requests meet
-------------------

Requests meet on a line, on a metadata word, on a set, on a bank, on the miss
buffer, on the completion ports and with a refresh. The outcome is fixed in every case, except
where the table says that the order is free. Where the table calls an order
free, L2 must not rely on it, but the pipeline in *Kauri-SCHED specification*
still fixes it cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - reads and writes of one line on one channel
     - commands issue and requests complete in arrival order, except that a
       request that finds its line cleared, read or write, completes at once;
       a request issues nothing while an older request of its line is queued
   * - a read after a write of the same line
     - the read takes the write's burst count, even before the write's
       metadata reaches the macro
   * - a cleared write (``bursts`` 0)
     - no DRAM command; completes from the cleared-completion FIFO; later
       reads of the line are cleared
   * - a write to a line with queued requests, then a cleared write
     - the cleared write completes at once, ahead of the queued ones; the
       metadata follows arrival order
   * - a hit behind a miss of the same line
     - waits in the miss buffer and replays after the miss, in arrival order
   * - a hit behind a miss of another line in the same set
     - does not wait; order between the two lines is free
   * - requests of different lines on one bank
     - oldest row hit first, then the oldest other request; once the oldest
       entry has been oldest for ``age_limit`` cycles, it alone issues until
       its last burst
   * - a refresh request against queued requests
     - queued requests stop issuing from the second cycle after the request
       is first high; every bank is precharged, lowest first; after the
       refresh, requests resume from closed banks with an ACT
   * - fills against write-backs
     - one ordered port; a write-back leaves before any later fill of its line
   * - both channels miss in one cycle
     - channel 0's miss-buffer entry is older; its fill request goes first
   * - completions from the queue and from cleared lines in one cycle
     - the queue's completion goes first; the cleared one waits in its FIFO
   * - the two channels
     - independent, except for the shared miss buffer, fill port and fill
       response register, and in the ECO revision with ``CONTROL`` bit 8 set
       the four-activate window (rows below, rule and terms in
       *Kauri-SCHED specification*, Shared window)
   * - ECO revision, bit 8 set: ACTs of both channels in any ``t_faw``
       consecutive cycles
     - at most four
   * - ECO revision, bit 8 set: three ACTs in the window and both channels
       wanting the fourth
     - the channel that holds priority issues it; the priority flop names the
       other channel at the end of the cycle in which the holder issues that
       ACT, the other channel holds priority from the second cycle after it,
       and it issues its ACT once its combined count is back at 3
   * - ECO revision, bit 8 set: three ACTs in the window, channel 1 alone
       wanting the fourth and issuing it in cycle t, channel 0 gaining an ACT
       candidate in cycle t
     - channel 0 counts channel 1's may-activate flag of cycle t as an ACT,
       issues no ACT in cycle t + 1 and waits until the oldest of the four
       leaves its combined count; no fifth ACT
   * - ECO revision, bit 8 set: both channels wanting ACTs over successive
       windows
     - at most four ACTs in every window; priority passes after every ACT of
       its holder while the other channel holds a row miss, so the two
       channels take the last place in turn
   * - ECO revision, bit 8 set: ACTs of both channels in one cycle
     - both issue when each combined count is at most 2, or when one channel
       holds priority at 3 and the other is at most 2; otherwise at most the
       priority holder issues
   * - ECO revision, bit 8 set: a core reset alone
     - priority returns to channel 0 and both may-activate flags to 0; every
       window slot starts at 63, so neither channel issues an ACT until its
       slots have counted down; ``CONTROL`` keeps the bit, and the bundle copy
       that the core waits for before ``l2_reqN_ready`` rises carries it
   * - ECO revision, bit 8 set: an APB reset alone
     - ``CONTROL`` returns to 0x0000_0003 and the core leaves the shared
       window at the next handshake, together with the timing fields; the
       order of ACTs in the cycles around that handshake is free

Registers
---------

Registers are 32 bits wide on ``pclk``. Unused bits and unmapped addresses
read as 0. Every write takes effect in the core within 8 cycles of ``pclk``
after its transfer ends. Change the timing fields and the mode bit only while
both channels are disabled and idle. Refresh may go on meanwhile. Refresh PREs
do not count against idle here, and one issued while the new values cross
loads the old or the new value. Start polling ``STATUS`` no earlier than 11
cycles of ``pclk`` after the write that clears the enables (8 for the write to
take effect and 3 for the ``STATUS`` lag).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - bit 0 channel 0 enable, bit 1 channel 1 enable, bit 8 mode bit: in the
       ECO revision 1 applies the four-activate window across both channels;
       no function in the base revision
   * - 0x04
     - ``STATUS``
     - RO
     - 0x0000_0003
     - bit 0 channel 0 idle, bit 1 channel 1 idle
   * - 0x10
     - ``TIMING0``
     - RW
     - 0x021C_0C0C
     - 5:0 ``t_rcd``, 13:8 ``t_rp``, 21:16 ``t_ras``, 29:24 ``t_rtp``
   * - 0x14
     - ``TIMING1``
     - RW
     - 0x1004_030C
     - 5:0 ``t_wr``, 13:8 ``t_rrd_s``, 21:16 ``t_rrd_l``, 29:24 ``t_faw``
   * - 0x18
     - ``TIMING2``
     - RW
     - 0x0506_0201
     - 5:0 ``t_ccd_s``, 13:8 ``t_ccd_l``, 21:16 ``t_rtw``, 29:24 ``t_wtr``
   * - 0x1C
     - ``AGE_LIMIT``
     - RW
     - 0x0000_0040
     - 7:0 row-hit age limit in cycles

All timing fields count cycles of ``clk`` and must lie between 1 and 63, with
``t_rcd`` and ``t_ras`` at least 2. ``AGE_LIMIT`` must be at least ``t_rcd``. A channel is idle when its intake buffer,
its pipeline, its queue, its completion FIFO and the miss buffer hold none of
its requests, and its command, payload-read and completion registers are
empty. ``STATUS`` reaches ``pclk`` through two-stage synchronizers, so
it lags by up to three ``pclk`` cycles.
