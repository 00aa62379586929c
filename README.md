# Kauri-SCHED

Kauri-SCHED is a GDDR6 access scheduler for compressed memory. One instance
drives one 32-bit device as two 16-bit channels. Each channel takes one
128-byte read or write a cycle from the L2 crossbar, looks up the line's
compressed size (cleared, or one to four 32-byte bursts) in a 4-way metadata
cache, queues the request, and issues at most one command a cycle to the PHY
from a one-cycle command-selection loop. The block is one flat level in ASAP7
at 800 MHz with 12 SRAM macros.

![Placed layout](doc/layout.png)

The picture shows the placed design: the metadata macros in the two north
corners, the miss buffer between them, and the two channels' queues, bank
state and pick logic in the south band above their PHY pins.

## Status

No whole sign-off run has been made yet: the design is placed but not yet
clock-tree synthesised or routed, so it is **not signed off**. The figures
below come from commit 9ea53b0 (queue depth 24) and the runs named beside them. The placed
design is one flat level, so the sign-off timing run will also be the flat
timing.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | WNS -4.8 ps, TNS -42.7 ps in `func` | placement, [runs/06](runs/06_depth24_placement.rst) | open: placement estimate, no tree or routing yet |
| One-cycle command-selection loop | worst loop slack -4.8 ps, history in [runs/loop_slack](runs/loop_slack.rst) | placement, runs/06 | open |
| Hold 8 ps at SS and FF | not measured | none | open: needs the clock tree |
| One column command per channel per cycle (row-hit reads across bank groups) | 1000 permille | `signoff --only bench`, `test=workload` | met |
| Hit read to first command within 5 cycles | 5 cycles | `signoff --only bench`, `test=latency` | met |
| Writes in one 2 KB page / alternating pages | 1000 / 500 permille | `test=write_rate` | met (rates stated in the specification) |
| Outline about 1.3:1 at 52% starting utilization | 215.24 x 165.51 um (1.300), 52% at floorplan, 53.0% placed | `make check` on the placed database | met |
| SLVT at most 32% of cells | 3.2% | `scripts/vt_share.tcl` on the placed database | met |
| Signal routing on M1 to M7 | flow set to M2 to M7 | `make check` | met in settings; no routing yet |
| About 50,000 cells, `QUEUE_DEPTH` 24 to 48 | 71,462 cells (63,248 logic) at depth 24 | synthesis, [runs/03](runs/03_queue_depth.rst), [runs/05](runs/05_synthesis_by_depth.rst) | open: 43% above the estimate, inside the 100,000 limit |
| Static IR drop at most 3% per rail | not measured | none | open: needs routing and power |
| Scan: full, 15 chains on `clk`, one on `pclk` | 9,666 scan flops, chains of 631 to 632 flops and 195 | `make check` | met at placement |
| Bench, coverage and mutants | 12 runs pass; 99.4% lines, 98.2% branches; mutants 30 of 30 and 19 of 20 | `signoff --only design,bench,coverage,mutants` | met |
| Constraints in both modes | lock, sdc, constrained, exceptions pass | `signoff --early` on the placed database | met |

Closed so far: the specification, interface, review table, protocol models,
reference model, full-size RTL, testbench and the flow through detailed
placement. Open: clock tree, routing, GDS, the whole sign-off run (timing with
extracted parasitics in both modes, power, IR drop, DRC, LVS, gate-level
simulation, equivalence), the hand-off views and the ECO revision.

Known weaknesses:
- An ACT to a closed bank waits for a cycle with no eligible column command,
  so a saturated row-hit stream on other banks holds it back without bound.
  The age limit bounds only precharges. The specification says so.
- The pseudo-LRU and dirty state use 256 clock gates a channel, which the
  clock tree has yet to absorb.
- Cell count is 43% above the planned estimate. Most of it is the two
  channels' eligibility logic, which computes each entry's next flags both
  with and without the cycle's issue to keep the loop to one cycle.

## Continuous integration

`.ci/run` calls `make ci`. A run of it on a clean clone of commit 9ea53b0 with
four threads, while other runs shared the machine, took about 52 minutes: 20
for the bench, coverage and mutant checks, 28 for synthesis through global
placement, and 4 for the floorplan check and the early sign-off check. That
run's floorplan check failed on cells that global placement leaves in macro
halos, which the check now judges only after legalization. It passed on the
same database once changed. The aim of 20 minutes is not met.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | cycle-exact reference model used by the testbench |
| `tb/` | self-checking testbench (12 runs) |
| `protocol/` | Murphi models of the metadata protocol and pipeline |
| `sim/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Tcl flow over Yosys and OpenROAD, one file per stage |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt share, scan shift simulation, four-state simulation, clock tree, targets) and the GDS stream |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `runs/` | table of flow runs and records of the runs that decided something |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts where it
is installed, and `signoff`, the sign-off command. Only `SIGNOFF PASS` from
`signoff` counts as signed off. `rumur` (Debian package) is needed for
`make model` only.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks, the flow through global placement, the early sign-off check on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan replacement, global and detailed placement |
| `make cts groute droute finish` | clock tree, global route, detailed route, fill and the final database, DEF, netlist and SDC |
| `make gds views` | hand-off views: GDS, and for each corner (SS, FF, TT) Liberty and SPEF, with the LEF abstract |
| `make own-checks` | the project's own checks: scan shift through every chain, four-state RTL run, clock tree report, outline, utilization, Vt share and routing layers |
| `make signoff` | rebuilds to GDS and the views, then runs the whole `signoff run` and the own checks; outside CI, hours |
| `make model` | the Murphi protocol models (outside CI, about seven minutes) |
| `make clean` | removes `build/flow` |

`build/` holds every result and is never committed.
