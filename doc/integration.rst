Kauri-SCHED integration notes
=============================

The GPU holds twelve instances of ``kauri_sched``, one for each 32-bit GDDR6
device. Each instance sits between the L2 crossbar on its north edge, the
metadata fill agent on its west edge and the PHY on its south edge, with the
APB and test ports on its east edge. The block comes in two revisions with the
same cell name, pins and outline. The base revision ships without the change,
and the ECO revision ``kauri_sched_eco`` adds the four-activate window across
both channels that the second-source GDDR6 part needs. This note lists what
chip integration must provide and what it can rely on. The ports and registers
are specified in *Kauri-SCHED interface*.

Outline and pins
----------------

The die is 221.40 x 171.18 um (37,899 um2) with its origin at the lower-left
corner, and the core is inset by 2.16 um on every side. Signal pins sit on M5
on the north and south edges and on M4 on the west and east edges. A pin is
0.084 um deep and 0.024 um wide on a routing track. Neighbouring pins are at
least 0.096 um apart, which is every second track of either layer, and no pin
is within 2 um of a corner. On the west and east edges the pins stay at least
4 um below the tag macros that stand at those edges in the north corners,
because the macros block M1 to M4.

The north edge is at y = 171.18 um and the east edge at x = 221.40 um.
Positions are pin centres in um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position
   * - ``l2_req0_*``, ``l2_cpl0_*``
     - north
     - M5
     - 64
     - x 63.1 to 108.7
   * - ``l2_req1_*``, ``l2_cpl1_*``
     - north
     - M5
     - 64
     - x 112.7 to 219.2
   * - ``phy0_*``
     - south
     - M5
     - 35
     - x 43.5 to 98.2
   * - ``clk``
     - south
     - M5
     - 1
     - x 110.70
   * - ``rst_n``
     - south
     - M5
     - 1
     - x 112.72
   * - ``phy1_*``
     - south
     - M5
     - 35
     - x 121.7 to 182.6
   * - ``fill_req_*``, ``fill_rsp_*``
     - west
     - M4
     - 163
     - y 64.9 to 80.9
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - M4
     - 33
     - y 3.0 to 10.7
   * - ``test_mode``
     - east
     - M4
     - 1
     - y 40.62
   * - ``pclk``, ``presetn``
     - east
     - M4
     - 2
     - y 50.70 and 51.08
   * - ``apb_*``
     - east
     - M4
     - 81
     - y 2.2 to 65.5

``clk`` sits at the centre of the core, where the clock tree starts, and
``rst_n`` just east of it. Both are fixed in the floorplan and are 0.4 um
deep. Every other pin is placed by the pin placer inside its port's span,
close to its logic. Bits of a bus are therefore not in order along the edge,
and the buses of one port interleave. The positions above were read from the
placed database and are the same in the routed one. The LEF of the hand-off
gives each pin exactly.

Supplies and IR drop
--------------------

The supply pins are the block's M9 straps, ten for ``VDD`` and ten for
``VSS``. They run vertically over the whole core height (y 2.15 to 169.03 um).

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - First strap
     - Pitch
   * - ``VDD``
     - M9
     - 10
     - 1.6 um
     - x 8.56 to 10.16
     - 21.6 um
   * - ``VSS``
     - M9
     - 10
     - 1.6 um
     - x 5.36 to 6.96
     - 21.6 um

Below them the block's own grid has M8 and M7 straps, M5 and M6 straps and
the M1 and M2 rails, and the macros' M4 supply bars are joined to it by M5
straps. The chip's grid must meet every M9 strap.

The static drop inside the block is signed off at 3% of 0.63 V (19 mV) per
rail, measured from the M9 pins, at SS on the sustained workload. The drops of
the two levels add, so the block's 3% comes out of the chip-level budget for
every cell inside the block. With a chip-level limit of 5% per rail, for
example, the chip's grid may drop 2% (12.6 mV) up to the block's pins. The
specification estimates the block's power at about 80 mW, or 130 mA at
0.63 V (*Kauri-SCHED specification*, Power and IR drop).

Clocks
------

``clk`` comes from the PHY's PLL side and runs at 1.25 ns. ``pclk`` runs at
10 ns and is asynchronous to ``clk``. The block contains its own crossing, with
the paths between the two domains held to one core period inside the block,
so no timing relation between the two clocks is needed at the chip level. In
scan shift both clocks run at 10 ns.

Port budgets
------------

Every port delay counts from the clock edge as it arrives at the block's own
registers, not at the clock pin. The reference is the register nearest the
mean arrival of the block's clock tree, and the hand-off SDC names it for this
layout. The budgets therefore contain no clock insertion delay. The chip must
line up the clock at its own registers with the clock at the block's
registers, which arrives later than at the ``clk`` pin by the block's own
insertion delay.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - L2 requests and completions
     - ``l2_*``
     - ``clk``
     - 560 ps, 0
     - 560 ps, 0
   * - fill requests and responses
     - ``fill_*``
     - ``clk``
     - 625 ps, 0
     - 625 ps, 0
   * - PHY commands and status
     - ``phy*``
     - ``clk``
     - 810 ps, 0
     - 810 ps, 0
   * - APB
     - ``apb_*``
     - ``pclk``
     - 5 ns, 0
     - 5 ns, 0
   * - scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 625 ps, 0
     - 625 ps, 0
   * - scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5 ns, 0
     - 5 ns, 0

These are the functional budgets. They are timed at SS with 5% OCV, 40 ps of
setup and 8 ps of hold uncertainty, and hold is also timed at FF. Every input
is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF
load, so the chip must drive each input at least as strongly and buffer any
output that sees more load. The scan ports carry nothing in functional mode and
are timed only so that no endpoint is left open.

For an input, the chip's launching register, its clock-to-output time and the
wire to the pin must fit in the input delay, counted from the edge at the
block's registers. The block keeps the rest of the period. On an L2 input
that is 1,250 ps less 560 ps less the 40 ps uncertainty, or 650 ps. If the
crossbar's register is clocked 30 ps earlier than the block's registers, the
crossbar has 590 ps. For an output, the chip gets the output delay from the
pin to its capturing register, setup included. The PHY's 810 ps is large
because the PHY retimes the commands into its own clock.

Every minimum delay is 0. The block's hold at its input registers is timed
for an input that does not change before the edge reaches those registers. The
chip must cover the hold of its own capturing registers, counting any clock
that arrives there later than at the block's registers.

In scan shift the tester drives and strobes every data port and both resets
4 ns after the edge of the port's own clock (input and output delay 4 ns,
minimum 0).

Resets
------

``rst_n`` and ``presetn`` can be asserted at any time, without a clock. Each
is released through a two-stage synchronizer inside the block. In functional
mode the path from each pin to its synchronizer is held to 1.25 ns and has no
hold check, so the chip may release the reset at any point in the cycle. At
power-up and after scan test both resets must be low together for at least
two cycles of ``clk``, because only such a cold reset clears the metadata
cache. The fill agent must be reset with ``rst_n``, because a fill response
from before a core reset would name a miss-buffer entry that no longer exists.
It must hold ``fill_req_ready`` low while it is in reset, change it only after
edges of ``clk``, complete every write-back that it has taken, and apply the
write-backs of one line in the order taken, because the block keeps no other
copy of their words. L2 must treat every request that has not completed when
``rst_n`` falls as lost, and write such a line again before it reads it. A
write that has completed stays in force, because a core reset alone keeps the
metadata cache. Every ``ready`` and ``valid`` output of the core domain drops
as soon as ``rst_n`` falls, except that ``fill_req_valid`` can be high for a
write-back, also one loaded after the fall, until the core logic's reset acts,
two or three cycles later. A fill read is withdrawn at once. No other output
of the core domain rises again before the edge at which the logic leaves its
reset, three edges after the synchronizer releases, so a pulse of ``rst_n``
that no edge of ``clk`` sees resets the block like a longer one. ``ready``
returns within 64 cycles of ``clk`` after the later of the two releases, or
within 300 after a cold reset, which walks the tag rows, or after a core reset
alone that comes before the walk of a cold reset has ended.

PHY
---

A command is on the ``phyN_cmd_*`` outputs for one cycle. Its ID follows on
``phyN_cmd_id`` two cycles later, and the PHY must delay the ID by the same
amount if it needs the two together. ``phyN_blocked`` is sampled in the cycle
in which it is high and cancels the command that the block would otherwise put
on the port in the next cycle. The block never repeats a command, so the PHY
does not need to filter duplicates.

Fill agent
----------

Fill requests and write-backs share one ordered port. The agent must answer
fill requests in request order, with one response each carrying the request's
tag, and must not let a fill read overtake an earlier write-back of the same
line. Write-backs need no response. The agent must take fill requests without
waiting for ``fill_rsp_ready``, because the block can hold a response until
an earlier write-back has left on the request port.

Test
----

Scan is full, except for the synchronizer stages, in 16 chains stitched by
placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock
     - Flops per chain
   * - 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 669 or 670 (10,039 in all)
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 195

Chains 0 to 14 each take an equal share of the core flops, in vertical strips
from chain 0 in the west to chain 14 in the east, and run from south to north.
Flops behind one clock gate follow each other in a chain. Each flop feeds its
inverted output (QN) to the next, so a bit is inverted at every stage. The
counts above are those of the current placement.

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
10 ns. ``scan_en`` also opens every clock gate. ``test_mode`` passes both reset
inputs straight to the flops, so the tester controls reset during capture.
Hold ``scan_en`` and ``test_mode`` low in functional mode.

ECO revision
------------

``kauri_sched_eco`` is made on the base revision's final routed database.
Macros, pins, outline, clock tree and the base's placement are frozen, and at
most 400 cells may change. No cell of the base may be resized or moved. The
revision therefore has the base's cell name, pins, outline, LEF and supply
pins. Its one new register, the channel priority, joins an existing clock leaf
and one of chains 0 to 14, so the scan ports are the same as well.

The shared window is enabled by bit 8 of ``CONTROL`` (offset 0x00), the mode
bit. It resets to 0.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``CONTROL`` bit 8 clear
     - ``CONTROL`` bit 8 set
   * - base
     - no function
     - no function (the bit reads back)
   * - ECO
     - exactly the commands of the base revision
     - at most four ACTs of the two channels together in any ``t_faw``
       consecutive cycles

Software must set or clear the bit only while both channels are disabled and
idle, as for the timing fields, because the order of ACTs around a change is
not specified. For example, write ``CONTROL`` with bits 1:0 clear, wait until
``STATUS`` reads 0x3, write 0x0000_0100, then 0x0000_0103 to enable both
channels again. Start polling ``STATUS`` no earlier than 11 cycles of ``pclk``
after the write that clears the enables (8 for the write to take effect and 3
for the ``STATUS`` lag). A core reset alone keeps the bit. A reset of the APB
domain alone clears it with the rest of ``CONTROL``, so a system with the second-source part
must stop traffic before it resets the APB domain alone and write ``CONTROL``
and the timing registers again before traffic restarts.

Hand-off views
--------------

The base revision's views are written to ``build/flow/final`` and the ECO
revision's to ``build/eco/flow/final``.

.. list-table::
   :header-rows: 1

   * - View
     - Base revision
     - ECO revision
   * - GDS (``kauri_sched.gds``)
     - ``make gds``
     - ``make eco-gds``
   * - DEF, netlist and functional SDC (``kauri_sched.def``,
       ``kauri_sched.v``, ``kauri_sched.sdc``)
     - ``make finish``
     - ``make eco-finish``
   * - LEF abstract (``kauri_sched.lef``)
     - ``make views``
     - ``make eco-views``
   * - Liberty for SS, TT and FF (``kauri_sched_SS.lib`` and so on)
     - ``make views``
     - ``make eco-views``
   * - SPEF for SS, TT and FF (``kauri_sched_SS.spef`` and so on)
     - ``make views``
     - ``make eco-views``
   * - shift SDC
     - ``constraints/kauri_sched_shift.sdc``
     - the same file

The netlist leaves out taps and fillers. The functional SDC is written on the
extracted wiring, so it names the reference registers of the port budgets for
that layout. The shift mode's SDC is the project's own file, which the flow
does not rewrite.

``make views`` writes each corner in a session of its own, because with
several corners loaded every timing model takes the slow corner's
clock-to-output, which would hide hold at the chip level. The views read the
functional SDC without its input driving cells, so the models do not count a
driver into every arc. The kit has one set of extraction rules, so the three
SPEF files carry the same wiring. The LEF turns every layer that holds a shape
of the block, M1 to M9, into one obstruction over the whole outline, so chip
wiring does not cross the block.

The kit's SRAM macro models are typical-only, and every corner reads the same
model with a 10% derate each way. Timing through the macros in the SS and FF
Liberty views (``kauri_sched_SS.lib`` and ``kauri_sched_FF.lib``) is therefore
an estimate, as is the block's own SS and FF timing through them. The TT view
uses the macro model at its own corner, still with the derate. The ECO
revision's views are written by the same script from its own final database.

Each view's session extracts the wiring, writes the SPEF and reads it back
before the model is written, since the extraction alone leaves the timer
with pin loads only; views written before that (runs/15 and earlier) are
optimistic by about 150 ps at SS. The base revision's views of the fixed
route (runs/16) time the block's worst internal setup path at SS at
-65.6 ps, as the sign-off's check does on the same wiring, so the block does
not yet meet 800 MHz at SS; the SS model carries that. The release's base
revision (runs/17, runs/18) reads -67.3 ps in the sign-off. The ECO revision's
views were written from its final database in runs/18. Its worst internal
setup path at SS is -341.7 ps in the sign-off, on the path by which one
channel's activate candidate enters the other channel's shared count, and
one scan path misses hold at FF by 0.075 ps; the ECO revision therefore
does not meet 800 MHz at SS with the mode bit's logic in place, whatever the
bit's value, since the bit selects the function and not the path.