Kauri-SCHED specification
=========================

Kauri-SCHED schedules DRAM commands for one 32-bit GDDR6 device, which the GPU
drives as two independent 16-bit channels. Each channel takes one 128-byte read
or write a cycle from the L2 crossbar, looks up the line's compressed size in a
metadata cache, queues the request and issues at most one command a cycle to
the PHY. A line is stored in one to four 32-byte bursts, or not at all when it
is cleared. The core clock runs at 800 MHz (1.25 ns), the pin rate of
12.8 Gb/s divided by 16, so one burst per channel moves in each cycle. The GPU's
384-bit interface holds twelve instances.

The block is one flat level in ASAP7 with 12 SRAM macros. Port and register
details are in the interface document, which is written to verify from. This
document describes the operation, the clocks, the floorplan and the sizes
behind them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``clk``
     - 1.25 ns
     - PHY PLL side, south edge
     - everything but the APB registers
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - east edge
     - APB registers and their half of the parameter handshake

In scan shift both clocks run at 10 ns. ``rst_n`` resets the core domain and
``presetn`` the APB domain, both active low. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own domain.
The flops use a synchronous reset, because the kit's scan flops have no
asynchronous reset. In the APB domain the synchronizer output gates
``apb_pready`` and ``apb_pslverr``, so they drop in the same instant as
``presetn`` falls.

In the core domain the logic takes its reset from the synchronizer output
through two more flops, and one further flop holds it for a second edge. The
logic therefore enters reset at the second or third edge of ``clk`` after
``rst_n`` falls and leaves it three edges after the synchronizer releases.
Because this reset changes only at edges, a reset that falls inside a cycle
never applies part of that cycle's update to the metadata cache, which a core
reset alone keeps. The logic runs on until then, so a write that has not
completed can still change its line's entry.

The core ports are closed from the instant ``rst_n`` falls to the edge at
which the logic leaves its reset. Each group of ports (each L2 channel, each
PHY channel, and the fill ports) has a gate of its own near its pins: three
flops in a chain that takes the synchronizer output and is cleared by
``rst_n`` itself. The gate opens at the edge at which the logic's reset
falls, so it equals the synchronizer output together with the inverse of the
logic's reset. For example, when ``rst_n`` rises in the cycle before edge R1,
the synchronizer releases at R2, the logic takes its reset at R3, R4 and R5,
and the gates open at R5, so the first transfer can be at R6. While a gate is
closed, every output of its group is zero and the logic sees no ``valid`` on
the group's inputs, so the logic accepts a request or a fill response exactly
when the port does. Nothing that the logic did between the fall of
``rst_n`` and its reset reaches a port but a write-back (see below), even for
a pulse of ``rst_n`` that no edge of ``clk`` sees.

The fill request port holds back a fill read while the fill gate is closed,
because the reset drops it. It holds back a write-back only while the logic
is in reset, so a kept write-back can still leave in the cycles before the
reset acts and leaves again from the edge at which the reset ends. The miss
buffer therefore sees the same transfers as the fill agent at every edge. At
power-up that port can show a write-back of any value until the logic's reset
acts, two or three edges after ``rst_n`` falls, while the fill agent is held
in reset. In test mode both resets bypass their synchronizers, these flops
and the gates.

A reset of the core domain alone discards every request that was accepted and
not completed, the miss buffer with the fills it waits for, and the bank
state. It keeps the metadata cache: the tags and entries in the macros, the
replacement and dirty bits, the write-combining register, and a write-back in
the write-back register or in the fill request port's output register. A fill
read in that output register is dropped. The cache does not change while the
logic is in reset, except that an install that wrote its macros in the cycle
before also writes its replacement row. Every write that completed before
``rst_n`` fell is therefore seen by later reads of its line. A write that had
not completed may or may not have changed the entry, so L2 must write that
line again before it reads it. L2 and the fill agent must be reset with
``rst_n``. The fill agent must also take fill requests without waiting for
``fill_rsp_ready``, because an install holds the response register until the
write-back register is empty, and that register empties only through the fill
request port. The APB registers keep their values. After the release the core
waits for a fresh copy of the parameter bundle (see below). A kept write-back
is offered on the fill request port before any fill. The ``l2_req*_ready``
outputs rise within 64 cycles of ``clk`` after the later of the two releases
(``rst_n`` and ``presetn``), or within 300 when the core reset alone comes
before the walk of a cold reset has ended (see below).

A core reset is cold when ``presetn`` is also low while the core logic is in
reset. The core sees ``presetn`` through a two-stage synchronizer of its own
in the ``clk`` domain. At power-up and after scan test the cache holds random
state, so both resets must then be low together for at least two cycles of
``clk``. A cold reset also discards the metadata cache. It clears the
replacement and dirty bits, the write-combining register, the write-back
register and the fill request port's output register, and after the release
each channel walks its 256 tag rows and writes them invalid. Only then, and
with the fresh bundle, do the ``l2_req*_ready`` outputs rise, within 300
cycles of ``clk`` after the later of the two releases. A core reset alone
that comes before the walk has ended starts the walk again.

A reset of the APB domain alone returns the registers to their defaults. The
core keeps running on the bundle copy that it holds, and takes the default
values at the next handshake, within 8 cycles of ``pclk`` after ``presetn`` is
released. While ``presetn`` is low ``apb_pready`` is low,
so no APB transfer completes.

After a core reset every bank's state is unknown, because the device may still
hold rows open. The first command to each bank is therefore a precharge, and
every timer starts at its largest value (63 cycles).

Address map
-----------

Requests carry a byte address ``A[33:0]`` of a 128-byte line, with ``A[6:0]``
zero. Each channel owns its own address space, so the same address on the two
request ports names two different lines.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - ``A[10:7]``
     - column group inside the 2 KB page, and entry inside the 64-bit metadata word
   * - ``A[12:11]``
     - bank group
   * - ``A[14:13]``
     - bank inside the group
   * - ``A[28:15]``
     - row
   * - ``A[18:11]``
     - metadata set (256 sets a channel)
   * - ``A[33:19]``
     - metadata tag (15 bits)
   * - ``A[33:11]``
     - metadata line address, sent on the fill port

The PHY bank number is ``{A[12:11], A[14:13]}``, so consecutive 2 KB pages
alternate bank groups. Burst ``k`` of a line (``k`` from 0) goes to column
``{A[10:7], k[1:0]}``.

The L2 port carries the channel-local address. A channel holds 512 MB
(16 banks of 16,384 rows of 2 KB), so a local address has 29 bits and ``A[33:29]`` must be zero. The
crossbar removes the device and channel select bits of the GPU address before
the request reaches the port, so every populated line has its own bank, row and
column. A request with any of ``A[33:29]`` set breaks the port rules (the
testbench checks this on every accepted request). The block does not look at
those bits for the DRAM location, and they still take part in the metadata tag,
so such a request would alias a line of the same channel.

Metadata
--------

Each 2 KB page has one 64-bit metadata word of sixteen 4-bit entries, one for
each line. Entry ``e`` occupies bits ``[4e+3:4e]``, with ``e = A[10:7]``.

.. list-table::
   :header-rows: 1

   * - Entry value
     - Meaning
   * - 0
     - cleared: the line reads as zeros and needs no DRAM access
   * - 1 to 4
     - stored in that many bursts
   * - 5 to 15
     - not produced by the block; read as 4

The cache is 4-way set associative with 256 sets a channel (512 in all). A
channel's tags sit in one 256x128 macro, one 32-bit field a way (bit 31 valid,
bits 14:0 the tag, the rest written as zero). Its data sit in four 256x64
macros, one a way. Tree pseudo-LRU state (3 bits a set) and dirty bits (one a
way) are flops, so a read hit never writes a macro.

Each lookup hit at M3 marks its way most recently used. The tree has one bit
choosing between ways 0 and 1 and ways 2 and 3, and one bit inside each pair,
and a victim is found by following the bits (0 points at the lower half or
way). A way becomes dirty when a write merges into it at M3, and clean when it
is installed.

A read hit takes its burst count from the entry. A write carries its own burst
count and writes it into the entry. A miss waits in the shared 8-entry miss
buffer until the line's metadata word has been fetched over the fill port and
installed, and then runs its lookup again (a replay). A line that is cleared
completes at once, with no queue entry and no DRAM command, for a read and for
a write alike.

Metadata pipeline
-----------------

Cycle 0 is the cycle in which a request is accepted on its L2 port. Each
channel has its own pipeline and its own macros.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - M0
     - 0
     - the request is written into the two-entry intake buffer
   * - M1
     - 1
     - the port arbiter gives the macros to one user; a lookup drives its set
       index into the tag macro and the four data macros, and the index is
       also decoded to one of 256 select lines, registered for the
       replacement-row read at M2
   * - M2
     - 2
     - tag compare and entry select on the macro outputs, registered beside the
       macros; a write also registers the hit way's whole word
   * - M3
     - 3
     - way select gives the burst count; the request is written into the queue,
       into the miss buffer, or completes as cleared; a write merges into the
       write-combining register
   * - M4
     - 4
     - the new queue entry can be picked
   * - M5
     - 5
     - its first command is on the PHY port

An uncontended metadata-hit read therefore reaches its first command 5 cycles
after the request, which is the specification's limit. No stage is spare.

Port arbitration
~~~~~~~~~~~~~~~~

The macros have one port and no write mask, so every write rewrites a whole
word. In each cycle the arbiter gives M1 to the first of these that can go:

#. a forced write slot, which writes the write-combining register back into
   its data macro (cases below);
#. an install slot, of which each install takes two;
#. a replay, the oldest miss-buffer entry of this channel that is ready to
   replay;
#. the request at the head of the intake buffer;
#. an idle write slot, when the write-combining register is dirty.

A lookup (a replay or a new request) enters M1 only if all of the following
hold in that cycle:

- queue credit: the channel's valid queue entries plus its lookups in M2 and
  M3 are fewer than ``QUEUE_DEPTH``;
- completion credit: the channel's cleared-completion FIFO entries plus its
  lookups in M2 and M3 are fewer than 4;
- miss-buffer credit, for a new request only: the valid miss-buffer entries
  plus the new requests of both channels in M2 and M3 are at most 7 for
  channel 0 and at most 6 for channel 1, so that both channels can enter in
  one cycle without looking at each other;
- set interlock: no install of its set is waiting or under way (below).

Credits that a request does not use come back at the end of its M3 cycle, and
count as free from the next cycle on. These rules mean that a request never
reaches M3 without a place to go.

Write-combining register
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has one write-combining register that holds a whole metadata word
with its set, way and line address, and a dirty flag. A write hit at M3 merges
its entry into the register when the register holds its line. Otherwise the
write loads the register with its own word (registered at M2) with the new
entry merged. If the register is dirty with another line at that moment, the
arbiter takes a forced write slot in the same cycle, which writes the old word
back into its macro while the register takes the new one. A forced write slot
is also taken when an install to the register's set waits only for the
register to be clean. An idle write slot is taken when the register is dirty
and no other user takes M1.

A write slot clears the register's dirty flag but keeps its contents. The
register is emptied only when an install replaces its way.

Lookups take a word from the register, not from the macro, when the register
holds the same set and way. This is done twice, once on the macro data at M2
and once on the selected entry at M3, so that a lookup sees every write that
entered M1 before it.

As a result, writes within one 2 KB page are accepted at one a cycle, and
writes that alternate between pages at one per two cycles. The sequence below
shows two pages X and Y alternating (W1 to X, W2 to Y, W3 to X and so on).

.. list-table::
   :header-rows: 1

   * - Cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - M1
     - W1
     - W2
     - W3
     - slot X
     - slot Y
     - W4
     - W5
     - slot X
   * - M3
     -
     -
     - W1
     - W2
     - W3
     -
     -
     - W4

Installs and the set interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill response is held in one response register shared by both channels. Its
install takes two slots in its channel's pipeline.

- Slot 1 reads the tag row and all four data words of the set. At M2 the
  victim way is chosen (the lowest invalid way, else the pseudo-LRU way), and
  a dirty victim's word and line address are put into the write-back register.
- Slot 2 comes at the first cycle from two cycles after slot 1 on that needs no
  forced write slot. It writes the new tag row and the fill data, marks the way
  most recently used and clean, and empties the write-combining register if it
  held that way. The response register is then free. Every miss-buffer entry
  of the line becomes ready to replay.

Slot 1 starts only when the write-back register is empty, no lookup of the
channel with the same set is in M2 or M3, and the write-combining register is
not dirty in that set. From the cycle in which the response register holds a
response until slot 2, no lookup of that set enters M1. This interlock keeps
an install from overtaking lookups of its set and keeps new lookups of the set
from starving it.

Miss buffer and fill port
~~~~~~~~~~~~~~~~~~~~~~~~~

The miss buffer holds 8 requests of either channel, each with its channel,
request fields and state. Entries are taken lowest index first and are ordered
by the cycle in which they were written, channel 0 first within a cycle.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - fill
     - the first miss of a line; owns the line's fill request
   * - join
     - a later request of a line that has a fill entry
   * - replay
     - the line is installed; replays in entry order

At M3 a lookup (a new request or a replay) goes to the miss buffer in these
cases, checked in this order. Only entries of its own channel that are older
than the lookup count (for a new request, every entry of the channel).

Here a line is a metadata line, the channel and ``A[33:11]``, because one
fill brings the whole word of a 2 KB page.

#. Its line has a miss-buffer entry of the same channel in state fill or
   join: the request waits in state join (a replay keeps its own entry).
#. Its line has entries only in state replay: the request is written in state
   replay, behind them (a replay here simply stays where it is).
#. Its tag misses: the request is written in state fill (a replay changes its
   own entry to fill).

So a hit never overtakes an older miss of the same line, and each line has one
fill request at a time.

A few orderings follow from these rules and are easy to miss.

- Replays go strictly oldest first. An entry whose replay is in M1 to M3 is not
  offered again. If the oldest replay is held by the set interlock, no younger
  replay goes, but the intake's request may.
- An entry that goes back to join or fill keeps the age that it was written
  with.
- A new entry is taken only from entries free at the start of the cycle, so an
  entry freed by a replay at M3 is reused one cycle later at the earliest.
- Every tag hit at M3 marks its way most recently used, also for a request that
  then waits in the miss buffer.
- An idle write slot in the same cycle as an M3 merge into the register writes
  the word from before the merge, and the register stays dirty.

The fill port carries fill requests and write-backs in one order. Its output
register loads in any cycle in which it is empty or its content is taken, from
the write-back register if that is full, else from the oldest fill entry whose
request has not yet been loaded. A fill request carries the entry index
as ``tag``. A write-back carries tag 0 and the victim's word. The memory side
must answer fill requests in order, one response each, with the request's tag,
and must keep a write-back ahead of any later fill of the same line. It must
be reset with ``rst_n``.

Request queue and command selection
-----------------------------------

Each channel queues up to ``QUEUE_DEPTH`` requests (24, the smallest accepted
depth, because it comes nearest the planned size; 24 to 48 accepted).
The compare fields and an age matrix are flops; the payload (ID, burst count,
write flag) is in a 32x46 two-port macro. An entry holds these flops:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - valid, write
     - 2
     - entry in use, request type
   * - bank, row, column group
     - 4, 14, 4
     - DRAM location
   * - next burst, last burst
     - 2, 2
     - burst order inside the request
   * - row hit
     - 1
     - the bank is open on the entry's row (rules below)
   * - predecessor
     - index + 1
     - youngest older entry of the same line, and whether it is still valid

Bank state
~~~~~~~~~~

Every bank is unknown, closed or open on a row. Every timer below counts down
by one each cycle to zero. A command issued in cycle ``t`` that sets a timer
from parameter ``P`` loads ``P - 1``, so the next command that the timer holds
back can issue in cycle ``t + P`` at the earliest. The precharge timer loads
the larger of the new value and its count after this cycle's decrement, so
every rule that holds it back is kept and none is stretched.

.. list-table::
   :header-rows: 1

   * - Timer
     - Per
     - Loaded by
     - Holds back
   * - activate
     - bank
     - PRE with ``t_rp``
     - ACT to the bank
   * - column
     - bank
     - ACT with ``t_rcd``
     - RD and WR to the bank
   * - precharge
     - bank
     - ACT with ``t_ras``, RD with ``t_rtp``, WR with ``t_wr``
     - PRE to the bank
   * - column-to-column long
     - bank group
     - RD or WR with ``t_ccd_l``
     - RD and WR to the group
   * - activate-to-activate long
     - bank group
     - ACT with ``t_rrd_l``
     - ACT to the group
   * - column-to-column short
     - channel
     - RD or WR with ``t_ccd_s``
     - every RD and WR
   * - activate-to-activate short
     - channel
     - ACT with ``t_rrd_s``
     - every ACT
   * - read-to-write
     - channel
     - RD with ``t_rtw``
     - every WR
   * - write-to-read
     - channel
     - WR with ``t_wtr``
     - every RD
   * - four-activate window
     - channel, four slots
     - ACT with ``t_faw``, into a slot at zero
     - every ACT while all four slots are busy

Eligibility and the pick
~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle every valid entry whose predecessor is no longer valid asks for
one command.

- RD or WR, when its row-hit bit is set, the column, both column-to-column and
  the turnaround timers are clear, and its bank is not starving.
- ACT, when its bank is closed and the activate, both activate-to-activate
  timers and the four-activate window are clear.
- PRE, when its bank is open (on another row) or unknown, the precharge timer
  is clear, and either no entry of the bank has its row-hit bit set or the bank
  is starving.

The pick takes the oldest entry that may issue RD or WR, and otherwise the
oldest entry that may issue ACT or PRE. The command is issued unless the PHY's
``blocked`` input is high in that cycle. An issued command is on the PHY port in
the next cycle, and updates the bank state, the timers and the entry at the end
of its own cycle. A command that is not issued leaves no trace, and the pick is
made afresh in the next cycle.

Row-hit bits follow these rules, for entry ``i`` at the end of cycle ``t``.

- An entry written into the queue takes the bank state as cycle ``t``'s issue
  leaves it.
- A PRE issued in cycle ``t`` clears the bits of its bank.
- An ACT issued in cycle ``t - 1`` sets the bits of the entries of its bank and
  row. The delay of one cycle is hidden by ``t_rcd`` of at least 2.

A row miss is starving when it has waited ``age_limit`` cycles. Each bank counts
the cycles in which it is open and some valid entry of the bank has its row-hit
bit clear. The count returns to zero after a cycle with no such entry or with a
PRE issued to the bank, and stops at 255. The bank is starving while such an
entry exists and the count is at least ``age_limit``. Both this count and the
PRE rule above look at every valid entry of the bank, whether or not its
predecessor is still valid.

``age_limit`` must be at least ``t_rcd``. After an ACT the bank counts row-miss
cycles at once when a younger request to another row of the bank is already
waiting, and the ACT's own row-hit bits follow one cycle late. With
``age_limit`` below ``t_rcd`` the bank would starve before the activated
request's first column command, precharge again and repeat the ACT for the
same oldest request forever. With ``age_limit`` at least ``t_rcd`` every
activation moves its request on by at least one burst.

The bank rule above bounds only precharges. An ACT to a closed bank is picked
only in a cycle with no eligible column command, and a write to an open row
waits for the read-to-write timer, which every read reloads. A row-hit stream
on other banks could hold either back for as long as it lasts, so the channel
also bounds the wait of its oldest entry.

Each channel keeps an 8-bit oldest-entry count, which stops at 255. At the end
of cycle ``t`` the count becomes zero if the queue held no valid entry at the
start of cycle ``t``, or if the entry that was oldest at the start of cycle
``t`` issued its last column command in cycle ``t``. Otherwise it grows by one.
The channel is overdue in cycle ``t`` when the count at the start of cycle
``t - 1`` was at least ``age_limit``. While it is overdue, only the entry that
was the oldest valid entry at the start of cycle ``t - 1`` may issue a command
in cycle ``t``, and every other entry is treated as not ready. While the channel is
overdue a starving bank does not hold back RD and WR, because the overdue
entry can be a row hit partway through its bursts on a bank that a younger row
miss has made starving, and neither could then issue. The PRE rule keeps the
starving exception, so an overdue row miss behind younger row hits of its bank
precharges once the bank has starved. Both flags come from the state one cycle back, so
they load the registered eligibility without lengthening the loop. The cost is one empty cycle after an overdue entry
leaves, because the flags still name it.

For example, with ``age_limit`` 64 an older request to a closed bank behind a
stream of row hits on other banks sees at most 64 cycles of the stream, then
at most one cycle of delay, and then its ACT goes in the next cycle in which
the activate timers allow it. Its column commands follow at ``t_rcd``.

A request's bursts are issued in order, one column command each, with
``cmd_last`` on the last. The entry leaves the queue at the end of the cycle in
which its last column command is issued.

Refresh
~~~~~~~

The PHY owns refresh and its timing. Before it refreshes a channel, it asks the
scheduler to close every bank with ``phyN_refresh_request`` and waits for
``phyN_refresh_ack``. The handshake runs as follows.

#. The PHY raises ``refresh_request`` and holds it high.
#. From the second cycle after the request is first seen high, no queue entry
   issues a command. In its place the pick issues a refresh PRE to the
   lowest-numbered bank that is open or unknown and whose precharge timer is
   clear, one a cycle, subject to ``blocked`` like any command. A refresh PRE
   carries ``cmd_id`` 0 and updates the bank state like any PRE.
#. ``refresh_ack`` is high in cycle ``t + 1`` when ``refresh_request`` is high
   in cycle ``t``, the channel was already in refresh in cycle ``t`` (the
   request was high in cycle ``t - 2``), and at the start of cycle ``t`` every
   bank was closed with its activate timer at zero. The banks have then been
   precharged for at least ``t_rp``.
#. The PHY refreshes while ``refresh_ack`` is high and then lowers
   ``refresh_request``. ``refresh_ack`` falls in the next cycle. Queue entries
   may issue again from the second cycle after the request falls, starting
   from closed banks.

The PHY must keep ``refresh_request`` high until it sees ``refresh_ack``, and
must not raise it again before ``refresh_ack`` has fallen. Requests are still
accepted and looked up during a refresh. Their row-hit bits follow the PRE
rules above. The oldest-entry count keeps running, so a request that waited
through a refresh is usually overdue when the refresh ends.

The PHY need not be reset with ``rst_n``. ``refresh_ack`` is low during a core
reset, and a request still high after it is served as a new one.

Why the loop is one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

Each pick reads timers that the previous pick reloaded, so the path from the
eligibility flags through the pick to the next flags is a single cycle. A
second cycle there would put a bubble into every row-hit stream. We keep the
loop short by registering the eligibility one cycle ahead. Each timer keeps a
flag saying whether it will be clear in the next cycle, computed from its count
and from this cycle's reload. The ``blocked`` input reaches the loop 810 ps into
the cycle, so it only selects between the two next-state values in front of
each state flop, and ``cmd_valid`` is loaded with the issue every cycle.

Loop budget at SS with 5% derate:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1250
   * - setup uncertainty
     - 40
   * - clock-to-output, LVT scan flop
     - 75
   * - setup of the next flop
     - 30
   * - skew allowance
     - 20
   * - left for logic and wire
     - 1085

The skew allowance is the time by which a loop register's clock may arrive
before the clock of the register that launches into it. It applies to the
loop's own paths, where the budget above has nothing else to give, and the
clock tree report measures it on the worst path into each loop register with
routed parasitics. The spread over all 10,000 registers is reported but not
limited. Every other path is timed by the sign-off with its actual arrivals,
so its skew is already in its slack, and a tree with gated leaves and macro
clocks spreads its arrivals well beyond 20 ps.

An SLVT gate at fanout four takes about 32 ps with the derate (LVT 41, RVT 54),
so the loop can hold at most 28 SLVT levels plus about 100 ps of wire. The
flops stay LVT and only the loop logic is SLVT, which keeps the SLVT share near
a quarter of the cells against the limit of 32%. The ``blocked`` input has
1250 - 810 - 40 - 30 = 370 ps for its fanout tree and the final select.

Completions
-----------

A request completes on its channel's ``l2_cpl`` port with its ID and burst
count (0 for a cleared line). A queued request completes when its last column
command issues. Its payload is read from the macro with the entry index one
cycle after the issue, so the completion, like ``cmd_id``, appears two cycles
after the command is on the PHY port. A cleared line completes from a four-entry
FIFO. In every cycle the completion register takes the queue's completion if
there is one, and otherwise the oldest FIFO entry, so a cleared line that
completes at M3 in cycle 3 is on the port in cycle 5 at the earliest. The
``l2_cpl`` ports have no ``ready``.

Parameters
----------

The timing parameters, the channel enables, the row-hit age limit and one
reserved control bit sit in APB registers on ``pclk``. The core uses a copy of
that bundle, which a request and acknowledge handshake refreshes continuously.
Each round copies the registers into a holding register on ``pclk``, toggles a
request that the core synchronizes, and loads the core copy from the holding
register once the toggle is seen. The holding register is stable for the whole
round. A written value is in force in the core within 8 cycles of ``pclk``
after its APB transfer ends. Timing parameters must only be changed while both
channels are disabled and idle (``STATUS``), because commands in flight keep
the counts that they loaded.

ECO readiness
-------------

The ECO revision applies the four-activate window across both channels. The
base revision prepares for it in these ways.

- Each channel's count of busy four-activate slots comes from flops.
- Each channel registers a flag that it holds an ACT candidate. Nothing reads
  it in the base revision, so synthesis removes the flop. The ECO revision
  takes the same fact from the entries' registered ACT flags instead, which
  the base netlist keeps.
- Bit 8 of ``CONTROL`` is reserved as the mode bit and crosses in the bundle.
- Both channels' bank state sits at the centre line of the south band.
- Spare gates are placed near the centre line and the APB registers after
  global placement.

The rule that the ECO revision applies, and the terms from flops that it
reads, are described in the next section.

ECO revision
------------

The second-source GDDR6 part applies the four-activate window to the device as
a whole, so the two channels together may issue at most four ACTs in any
``t_faw`` consecutive cycles. The ECO revision ``kauri_sched_eco`` adds this
rule behind bit 8 of ``CONTROL``, the mode bit. With the bit clear it issues
exactly the commands of the base revision. With the bit set only the
eligibility of ACTs changes, and every other rule stays as above.

Mode bit
~~~~~~~~

The mode bit resets to 0 and reaches the core in the parameter bundle like
every other field. Software must set or clear it only while both channels are
disabled and idle (``STATUS``), as for the timing fields, because the order of
ACTs in the cycles around a change is not specified. The bit has no function
in the base revision.

Shared window
~~~~~~~~~~~~~

Each channel keeps its own four window slots as in the base revision, so it
knows exactly which of its own ACTs are still in the window. What it cannot
know in time is an ACT that the other channel picks in the same cycle, because
that would put the other channel's pick into its own one-cycle loop, about
170 ps more across the centre line. A channel therefore judges the other one
from the other's flops as they stood in the previous cycle: the count of its
busy window slots and its may-activate flag.

For channel N in cycle ``t``, with M the other channel:

.. list-table::
   :header-rows: 1

   * - Term
     - Value in cycle ``t``
   * - own count ``own_N(t)``
     - busy window slots of channel N, which are its ACTs issued in cycles
       ``t - t_faw + 1`` to ``t - 1`` (all four after a core reset, until the
       starting value has counted down)
   * - may-activate flag ``may_N(t)``
     - 1 when some queue entry of channel N may issue an ACT in cycle ``t``
       under the rules of Eligibility and the pick, with the window rule below
       for channel N and the overdue and refresh rules included
   * - combined count ``C_N(t)``
     - ``own_N(t) + own_M(t - 1) + may_M(t - 1)``
   * - wants an ACT ``want_N(t)``
     - 1 when channel N holds a valid queue entry whose row-hit bit is clear,
       and ``refresh_request`` was low in cycle ``t - 1``
   * - priority ``P(t)``
     - the channel that the priority flop names in cycle ``t``

With the mode bit set, the base condition "the four-activate window is clear"
of an ACT in cycle ``t`` becomes: ``C_N(t)`` is at most 2, or ``C_N(t)`` is 3 and
``P(t - 1)`` is N. The channel that ``P(t - 1)`` names holds priority in cycle
``t``.

Every term comes from flops. The eligibility of cycle ``t`` is worked out in
cycle ``t - 1``, like the ready flags, and it reads ``own_M``, ``may_M`` and the
priority flop as they stand in that cycle. The entries' ACT flags are
registered that way, so ``may_N(t)`` is simply their OR in cycle ``t``. It is 1
in every cycle in which the channel issues an ACT, and it can also be 1 in a
cycle without one, for example while a column command wins the pick. The want
term reads the entries' valid and row-hit flops, so a row miss on an open bank
counts as wanting an ACT, because its PRE is followed by one. A request keeps
wanting in the cycle after its ACT, until its row-hit bit is set.

The priority flop sits at the centre line and names channel 0 after a core
reset. At the end of a cycle ``t`` in which the mode bit is set and the channel
that ``P(t)`` does not name wants an ACT, the flop changes to that channel if
the channel that ``P(t)`` names issues an ACT in cycle ``t``, or does not want
one. The flop does not change while the bit is clear, so it names channel 0
when the bit is first set after a core reset.

Cycle by cycle, if channel 0 holds priority in cycle ``t`` and issues an ACT
while channel 1 wants one, ``P(t + 1)`` is channel 1 and channel 1 holds
priority from cycle ``t + 2``. Channel 0 still holds it in cycle ``t + 1``,
which matters only when its ACT of cycle ``t`` was not the last place. Two
channels that keep competing for the last place therefore take it in turn. A
channel that alone wants ACTs holds priority from the second cycle after the
other channel stops wanting, and then can use all four places.

The combined count never counts fewer ACTs than the two channels issued in
cycles ``t - t_faw + 1`` to ``t - 1``. The other channel's ACTs up to ``t - 2``
are in its count of cycle ``t - 1``, and its ACT of cycle ``t - 1`` is covered by
its flag of that cycle. A single ACT at a combined count of at most 3 therefore
makes at most four in the window. Both channels read the same flop value for
cycle ``t``, so only one of them holds priority, and two ACTs in one cycle need
one channel at 2 or less. They also make at most four.

The rule is conservative in two ways. An ACT of the other channel holds a place
in a channel's combined count for ``t_faw`` cycles after the cycle in which it
issues, one cycle longer than the device needs. A flag without an ACT holds a
place for every cycle that it lasts, for example while column commands win the
other channel's pick.

For example, with ``t_faw`` 16, channel 0 issues ACTs in cycles 100 and 104 and
channel 1 in cycle 102, so three ACTs are in the window from cycle 105 on.
Channel 1 holds priority and issues the fourth in cycle 110, and in the same
cycle a request to a closed bank enters the queue of channel 0 at M3. In cycle
111 channel 0 sees ``own_0(111) = 2``, ``own_1(110) = 1`` and
``may_1(110) = 1``, a combined count of 4, so it waits. Without the flag it
would see 3 and could take a fifth place whenever it held priority. Channel 1's
request still wants an ACT in cycle 111, because its row-hit bit is set at the
end of that cycle. If channel 1 wants no further ACT, the flop changes to
channel 0 at the end of cycle 112, channel 0 holds priority from cycle 114,
and it sees a combined count of 3 in cycle 116, when the ACT of cycle 100 has
left its own count. Its ACT can go then.

Resets
~~~~~~

A core reset alone sets the priority flop to channel 0, clears every entry and
so both flags, and starts every window slot at 63, so no ACT issues until the
slots have counted down. The core copy of the bundle returns to its default
with the bit clear, and the fresh copy that the core waits for before
``l2_req*_ready`` rises carries the bit again, so every request after the reset
is scheduled with the shared window.

A reset of the APB domain alone returns ``CONTROL`` to its default, so the
core leaves the shared window at the next handshake, together with the timing
fields. The order of ACTs in the cycles around that handshake is free, as for
a change of the bit in mid-traffic. A system with the second-source part must
therefore stop traffic before it resets the APB domain alone, and write
``CONTROL`` and the timing registers again before traffic restarts.

Implementation
~~~~~~~~~~~~~~

The ECO adds these parts to the base revision, within the 400 cells that the
frozen layout allows.

- Each channel compares its combined count in front of its activate-ready
  flags. The comparison is made twice from flops, once for a cycle without an
  own ACT and once with one, and the channel's own pick only selects between
  the two, so the loop gains no logic levels.
- Each channel counts its busy slots from its four slot timers, takes its
  may-activate flag as the OR of its entries' ACT flags, and forms its want
  term from its entries' valid and row-hit flops. None of them needs a flop of
  its own.
- The priority flop sits at the centre line between the two channels' bank
  state. Its input is worked out with and without the holder's issue, and the
  issue selects between the two, as at every other state flop. Its output goes
  straight to both channels' comparisons.
- The mode bit needs no new cells. Its flops in ``CONTROL``, the holding
  register and the core copy are already in the base netlist, because the
  parameter crossing keeps its own hierarchy in synthesis, so the ECO only
  connects the core copy's bit.

Every input that crosses the centre line is a flop of the other channel or a
function of that channel's flops alone, so neither channel's pick waits for the
other's. The one new flop, the priority, joins an existing clock leaf and scan
chain.

The shared window is a DRAM timing rule between two command streams, not an
ordering or replay rule of the metadata protocol, so it has no Murphi model.
The bench's timing-rule monitor checks it on every ACT, and the reference model
follows it cycle by cycle.

Size and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Measured at queue depth 24
   * - cells
     - about 50,000
     - 72,054 after synthesis
   * - flops
     - about 9,000 scan flops
     - 10,246
   * - standard-cell area
     - 7,400 um2
     - 10,218 um2 with scan flops
   * - macros (8 fakeram_256x64, 2 fakeram_256x128, 2 fakeregfile_32x46)
     - 8,630 um2
     - 8,631 um2
   * - core at 52% utilization, 1.3:1
     - 200 x 154 um
     - 217.08 x 166.86 um

The core is sized by the floorplan script from the synthesized netlist, with
each flop counted at the area of its scan twin. Most of the cells above the
plan are the two channels' eligibility logic, which computes each entry's
next flags both with and without the cycle's issue so that ``blocked`` only
selects between them.

The floorplan follows the data flow from the north edge to the south edge.

- Each channel's five metadata macros stand in its north corner (channel 0
  north-west, channel 1 north-east). The tag macro is at the outer edge with
  its pins facing inward, the first pair of data macros faces it across a pin
  channel with the tag compare and hold buffers, and the second pair stands
  back to back with the first and faces the channel's own logic.
- Intake and way select sit between the two macro fields, below the L2 pins.
- Queues, bank state and pick fill the south band, channel 0 west of the
  centre line and channel 1 east of it, above their PHY pins. Each payload
  macro stands beside its pick logic.
- The miss buffer and fill port were planned in the south-west at the fill
  pins. The placer puts the miss buffer at the centre below the lookup logic,
  where both channels meet, and timing is met there, so no fence holds it.
  The APB registers, parameter handshake and scan pins sit in the south-east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins
     - Ports
   * - north
     - 128
     - L2 requests and completions
   * - west
     - 163
     - fill port
   * - south
     - 72
     - PHY ports, ``clk``, ``rst_n``
   * - east
     - 117
     - APB, ``pclk``, ``presetn``, scan

Power and IR drop
-----------------

The macros draw 1.6 mW per 256x64, 2.8 mW per 256x128 and 0.4 mW per 32x46,
19.2 mW in all. The logic adds an estimated 40 to 60 mW at 800 MHz on the
sustained workload, for about 80 mW or 130 mA at 0.63 V. The static drop limit
is 3% per rail, 19 mV, measured from the block's supply pins on the top supply
layer. The chip's grid above those pins has its own share of the chip-level
budget, because the two drops add.

The kit's Liberty views of the macros carry power as well. Each clock pin
takes 1.345 pJ on every edge, whatever the macro's size, and each macro leaks
0.129 mW. A register file has a read and a write clock, both on ``clk``, so it
draws about twice what a RAM does. The sign-off power check adds the assumed
figure above to each macro's Liberty power (``macro_mw`` in the sign-off
configuration), and the IR check draws that sum at each macro. The figures
below come from the whole sign-off run of runs/10, on the sustained workload
at SS.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Assumed
     - Liberty
     - Used by power and IR
   * - fakeram_256x64
     - 8
     - 1.6 mW
     - 2.29 mW
     - 3.89 mW
   * - fakeram_256x128
     - 2
     - 2.8 mW
     - 2.29 mW
     - 5.09 mW
   * - fakeregfile_32x46
     - 2
     - 0.4 mW
     - 4.45 mW
     - 4.85 mW
   * - all twelve
     -
     - 19.2 mW
     - 31.8 mW
     - 51.0 mW

We keep the sum. Neither part is a measurement, because the Liberty view is
typical-only and gives every size one clock energy, and the sum is at least
as large as either. The static drop grows with every current, so a grid that
meets the limit at the sum also meets it at either figure alone. In that run
the block drew 62.4 mW, of which the logic took 11.4 mW, well under the
estimate above. The drop was 2.91% (18.4 mV) on VDD and 2.47% (15.5 mV) on
VSS, both at channel 0's payload macro.

Test
----

Scan is full: every flop except synchronizer stages, in 15 chains on ``clk``
and one on ``pclk``, stitched by placement. In shift mode ``scan_en`` is high
and both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers
so that the tester controls the resets, and the clock gates' test enable is
``scan_en``.
