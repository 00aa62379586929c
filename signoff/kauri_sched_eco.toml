# ECO revision of the scheduler: the shared four-activate window behind CONTROL bit 8
include = "signoff/kauri_sched_eco.limits.toml"
patience = 4

# The patched copy that make eco-sources writes. Its design.json names the
# copy's RTL, bench and model, with the bench runs of the ECO revision.
design = "build/eco/src/design.json"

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
