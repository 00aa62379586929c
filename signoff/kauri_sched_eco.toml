# ECO revision of the scheduler: the shared four-activate window behind CONTROL bit 8
include = ["signoff/kauri_sched_eco.limits.toml", "signoff/kauri_sched_shared.toml"]
patience = 4

# The patched copy that make eco-sources writes. Its design.json names the
# copy's RTL, bench and model, with the bench runs of the ECO revision.
design = "build/eco/src/design.json"

# Layout of the ECO revision, from eco/layout.mk: the base revision's final
# database with the patch. Equivalence is against the resynthesized RTL of
# the copy.
[files]
synth = "build/eco/synth/kauri_sched.v"
odb = "build/eco/flow/final/kauri_sched.odb"
gds = "build/eco/flow/final/kauri_sched.gds"

# Modes, with the base revision's constraints
[[mode]]
name = "func"
sdc = ["constraints/kauri_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kauri_sched_shift.sdc"]

# Frozen against the base revision's final database
# The ECO adds one register on an existing clock leaf and removes the base
# gates whose every load the patch took over. Those gates depend on the
# base database: flow/eco_patch.py lists them in its report
# (build/eco/flow/patch/patch.txt, lines starting with "removed"), and the
# report of the patch on the final database gives the names for this list.
[frozen]
start = "build/flow/final/kauri_sched.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# From build/eco/flow/patch/patch.txt of runs/24, the patch on the repaired
# base final database of the RTL of 21b2f90: the register line and the
# "removed" lines. The patch search depends on the netlists, its options and the tools'
# versions, not on the machine's speed or load, so the same tools give this
# list from that database anywhere. The sign-off fails a name here that
# matches no change, so the list follows the patch.
except = [
    "channel1.banks.holds_priority*",
    "_59819_",
    "_59823_",
    "_59824_",
    "_59835_",
    "_59836_",
    "_59837_",
    "_59838_",
    "_59839_",
    "_59840_",
    "_59881_",
    "_59963_",
    "_59964_",
    "_59965_",
    "_59966_",
    "_60016_",
    "_79273_",
    "_79287_",
    "_79290_",
    "_79292_",
    "_79296_",
    "_79297_",
    "rebuffer2363",
    "rebuffer2371",
]
reason = "the ECO revision's new register joins an existing clock leaf, and the base gates whose every load the patch took over are removed"

# Macros, with plain models in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# Throughput and latency with the mode bit set, from the run
# test=eco_throughput,eco_latency. The base goals come from the runs with
# the bit clear.
[[goal]]
figure = "bench_eco_column_rate_permille"
min = 1000

[[goal]]
figure = "bench_eco_hit_latency_cycles"
max = 5

# Layout budget: the specification's 400 cells added, resized or moved in
# all. The base's cells are locked while the patch is placed and held from
# repair, so none of them may move or change size.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 400
