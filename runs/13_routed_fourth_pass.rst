Fourth pass routed, loop skew and useful skew
=============================================

The fourth pass (runs/12) had reached the third iteration of its detailed
route when the build was lost. It was built again from commit 07d13ef with
the same settings, on 12 threads to the global route and 13 for the detailed
route, and every stage gave the figures of runs/12 to the tenth of a
picosecond:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS / loop at SS, ``func``
     - Time
   * - detailed placement
     - -0.5 ps / -0.5 ps / +54.4 ps
     - 23 min from synthesis
   * - clock tree after repair
     - -44.1 ps / -2.47 ns / -0.9 ps
     - 29 min
   * - global route after repair
     - -62.9 ps / -5.88 ns / -33.3 ps
     - 23 min

Detailed route
--------------

The route ran unbounded on 13 threads. Its iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
     - Peak memory
   * - 0
     - 38,080
     - 41.1 min
     - 32.2 GB
   * - 1
     - 7,796
     - 60.1 min
     - 37.4 GB
   * - 2
     - 6,775
     - 47.0 min
     - 37.4 GB
   * - 3
     - 198
     - 27.9 min
     - 37.4 GB
   * - 4
     - 9
     - 5.4 min
     - 37.4 GB
   * - 5 to 64
     - 5, then 4 from iteration 7 on
     - under 40 min in all
     - 37.4 GB

Both first counts equal those of runs/12, whose first two iterations ran on 14
threads in 37 and 51.5 minutes. The third iteration cleared nearly all that
was left, so the M2 end-of-line keep-outs that runs/12 took for a limit of
the router's pin access were cleared by its later, smaller repair windows.
The route then stood at four violations for 58 iterations and ended with
them, so the stage stopped on its violations and wrote
``9_droute.violations.odb``::

    violation type: Metal Spacing
        srcs: inst:channel0.lookup/data_way\[1\].data_memory.memory net:channel0.lookup/data_way\[0\].data_memory.read_data\[0\]
        bbox = (30.8880, 127.0080) - (30.9120, 127.0560) on Layer M4

The other three are the same pin of the other three upper data macros. Each
column of the metadata field stacks two data macros edge to edge. The upper
macro's ``rd_out[0]`` pin lies 48 nm above its lower edge (``RECT 0.000 0.048
0.024 0.072``), and the lower macro's M4 obstruction reaches that edge. M4
needs 72 nm between a wide shape and any other, so the pin itself breaks the
rule and no route can mend it. ``flow/macro_place.tcl`` now keeps the
stacked macros 0.48 um (ten M4 tracks) apart. The floorplan stage was run
with it and places the lower macros at y = 84.528 um under the upper ones at
127.008 um. The route of that floorplan has not been run.

Skew on the loop
----------------

``scripts/clock_tree_report.tcl`` held the spread of every register's
arrival to the loop budget's 20 ps. The specification's allowance is the
time by which a loop register's capture clock may lead the clock that
launches into it, so the report now reads it on the loop's own paths: the
worst path into each of the 3,000 worst ``clk`` endpoints, where both ends
are loop registers. On the fourth pass's tree (placement parasitics) the
check fails::

    INFO register_skew clk 122.6 ps at the registers, limit -
    FAIL loop_skew 70.7 ps worst adverse on 501 loop paths of the 3000 worst clk endpoints
         (380 adverse), channel0.queue.entry_bank[35]$_DFF_P_/CLK to
         channel0.entry_access_ready[11]$_SDFF_PN0_/CLK, limit 20

Clock arrivals of the loop's registers at SS after the tree:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Arrival (ps)
     - Worst setup slack at D (ps)
     - Worst slack of the paths they launch (ps)
   * - ``channel0.entry_access_ready``
     - 24
     - 324.0 to 329.4
     - -28.0
     - +49.8
   * - ``channel0.entry_other_ready``
     - 24
     - 326.3 to 329.4
     - -12.3
     - +45.7
   * - ``channel0.queue.entry_bank``
     - 96
     - 323.1 to 394.9
     - +511.6
     - +16.1
   * - ``channel0.banks``
     - 785
     - 314.2 to 372.0
     - +15.1
     - +183.9

The ready flags are free-running and sit at the balance target (325.4 ps),
while the queue's entries hang below per-entry clock gates whose trees end
up to 70 ps later. The balance moved those gates to the earliest buffers it
could reach (199 to 235 ps), and the gate and its tree still add about
120 ps. So the loop's launch registers are late and its capture registers on
time, and the loop pays the difference.

Useful skew
-----------

``flow/useful_skew.tcl`` gives each failing register whose own output paths
have room a later clock: one delay cell between its leaf net and its clock
pin, sized from the smaller of what its input needs (plus 5 ps) and what its
outputs and its input's hold can give (less 10 ps each). Registers on one
leaf net that take the same cell share it. A trim step then steps a cell down
or takes it out where the registers' outputs fail.

It was judged on the global-route database, routed again in the session
(``openroad -threads 2``) without repair:

.. list-table::
   :header-rows: 1

   * - Global route, SS ``func``
     - WNS
     - TNS
     - Worst hold
   * - as routed
     - -65.2 ps
     - -4.99 ns
     - -3.1 ps
   * - with useful skew
     - -49.5 ps
     - -2.74 ns
     - -10.9 ps

Of 329 failing registers, 120 took a later clock through 72 delay cells, and
209 had no room. The worst endpoints stay on the loop's ready flags
(``channel0.entry_access_ready[12]`` at -49.5 ps), and ``phy1_cmd_valid``
fails its output budget by -38.3 ps before and -39.4 ps after, because its
register is clocked 26 ps after the port budget's reference register. The
new hold miss is on a scan input, for the hold repair that follows.
``flow/route_fix.tcl`` now runs this step on the extracted route ahead of
its hold and setup repair.

Failing endpoints by class
--------------------------

``scripts/endpoint_classes.tcl`` sorts the failing setup endpoints at SS in
``func`` by class: a port at either end, a macro pin at either end, a clock
gate's enable, a path between the clocks, the loop (both ends in a channel's
queue, pick or banks), and the rest. On the global-route database, routed
again in the session without repair (``GLOBAL_ROUTE=1``, 2 threads)::

    endpoint_classes: parasitics from global route, 368 failing endpoints
    class     endpoints   worst ps      TNS ps  worst path
    loop             32      -36.7      -501.4  channel1.queue.entry_bank[53]$_DFF_P_/QN to channel1.entry_activate_ready[20]$_SDFF_PN0_/D
    macro            30      -13.4      -141.1  channel0.lookup/insert_row[4]$_SDFF_PP0_/QN to channel0.lookup/data_way[0].data_memory.memory/addr_in[7]
    port            252      -63.8     -3852.5  phy0_blocked to channel0.entry_access_ready[12]$_SDFF_PN0_/D
    gate              1       -8.7        -8.7  channel0.lookup/m2_set_select[25]$_SDFF_PP0_/QN to misses/writeback_gate.gate_cell/ENA
    crossing          0          -           -
    other            53      -10.9      -212.6  core_reset_sync.sync_stage[1]$_DFF_PN0_/QN to channel0.lookup/replacement[147]$_DFF_P_/D

The ports hold most of the misses, and nearly all of them start at
``phy0_blocked`` or ``phy1_blocked``. The specification gives ``blocked``
370 ps for its fanout tree and one select in front of each state flop, but
synthesis has merged the select into the eligibility logic: on channel 0's
``entry_activated[14]`` the input passes an AOI21, a NAND2, a buffer, two
OR5 and an OA21 before the flop, 359 ps after the port with placement
parasitics, and the capture flop is clocked 54 ps before the register that
the port budget counts from. The cure is at synthesis, by keeping the two
next-state values apart so that ``blocked`` drives only the last select. That
changes the netlist, so it waits for the next pass.

Timing on the route
-------------------

The route's last database (``9_droute.violations.odb``, four violations)
was extracted by ``flow/route_fix.tcl`` in a scratch folder. Setup at SS in
``func`` read -93.8 ps and TNS -7.07 ns, with hold at -0.7 ps, so the route
lost 31 ps of WNS against the global route. The useful-skew step then put
119 registers behind 81 delay cells, which left WNS at -93.8 ps (its worst
register had no room at the output) and took TNS to -4.60 ns, with hold at
-7.9 ps for the repair after it. That run reached its incremental reroute
(450 cells added or resized, 1,328 nets) when this record was written, and
has no figure after its repair.

By class, on the extracted wiring before any fix::

    endpoint_classes: parasitics from 9_fix.routed.spef, 375 failing endpoints
    class     endpoints   worst ps      TNS ps  worst path
    loop            139      -93.8     -3643.8  channel0.queue.entry_bank[21]$_DFF_P_/QN to channel0.entry_access_ready[6]$_SDFF_PN0_/D
    macro            26      -13.1      -136.4  channel1.lookup/insert_bank[3]$_SDFF_PP0_/QN to channel1.lookup/data_way[0].data_memory.memory/wd_in[57]
    port            204      -58.0     -3146.4  phy0_blocked to channel0.cmd_bank[2]$_SDFF_PP0_/D
    gate              0          -           -
    crossing          0          -           -
    other             6      -48.9      -169.9  channel0.lookup/insert_bank[3]$_SDFF_PP0_/QN to channel0.entry_other_ready[3]$_SDFF_PN0_/D

The clock tree report on the same wiring::

    INFO register_skew clk 159.0 ps at the registers, limit -
    FAIL loop_skew 86.3 ps worst adverse on 975 loop paths of the 3000 worst clk endpoints
         (658 adverse), channel0.queue.entry_bank[34]$_DFF_P_/CLK to
         channel0.entry_activate_ready[2]$_SDFF_PN0_/CLK, limit 20

A finished database and GDS were made from the same route in the scratch
folder (``flow/finish.tcl``, ``scripts/stream_gds.py``), for the layout
picture and for ``signoff run --only slack,clocks,electrical,routing``. The
slack check of that run, on the route without its post-route fixes:

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass, route of runs/13
     - Third pass, runs/10
   * - setup, ``func`` SS
     - -93.8 ps, 351 endpoints, TNS -6.89 ns
     - -162.6 ps, 1,629 endpoints, TNS -57.25 ns
   * - hold, every mode and corner
     - -1.2 ps at worst, on ``scan_in[9]`` (1 or 2 endpoints)
     - -17.6 ps on ``scan_in[5]``
   * - removal, ``shift``
     - met at every corner
     - -32.7 ps on ``presetn``
   * - output budget, ``func`` SS
     - -18.9 ps, 24 endpoints, worst ``phy0_cmd_valid``
     - met
   * - slew, SS
     - 1,285 pins over, worst 0.408 ns against 0.32
     - 1,162 pins over, worst 1.44 ns
   * - slew, TT and FF
     - 23 and 31 pins, the queue clock gates' SE pins at up to 0.357 ns
     - 3 and 10 pins

The tie split cured the reset synchronizers' 1.44 ns, and the shift-mode
repair the removal miss. The slew misses left are the scan enable's net at
the queue's clock gates and about 1,300 logic pins at SS. The other checks of
that run had not ended when this record was written.

Layout ECO
----------

``make eco-layout`` was run on a copy of the global-route database. Its
functional patch did not close in 63 minutes: after nine rounds of matching
it held 975 generic gates, and ABC still found 51 counterexamples. The ECO's
activate request needs each bank's miss summary over all 32 queue entries,
for which the base netlist has no net, since synthesis folded it into the
starvation logic. A trial with an unproved first-round patch (423 mapped
cells on 33 spare cells added for the test) ran the placement, clock, scan,
repair and incremental global route steps in 6.5 minutes. It kept every
added cell inside its region, left base cells unmoved, passed the scan shift
simulation on 16 chains, and counted 402 added cells against the 400 limit.
Setup after its repair was -231.4 ps, because the patch puts the activate
request combinationally into the loop's window flag, about 170 ps. A
registered bank summary in the ECO RTL is the next step. ``eco-droute``,
``eco-finish``, ``eco-gds`` and ``eco-timing`` have not been run.

CI
--

``.ci/run`` on a clean clone of 07d13ef with an empty ``HOME`` on this
machine, side by side with the flow's placement: 1,855 s in all. A second
clone at e65d474, beside the detailed route, took 2,860 s and passed. The function
part took 924 s on two cores, the flow through placement 1,627 s on two, and
the early check 226 s on four. The flow part holds it over the 20-minute aim,
and global placement's first repair is most of that.
