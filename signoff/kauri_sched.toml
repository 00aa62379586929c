# Base revision of the scheduler, one flat level
include = ["signoff/kauri_sched.limits.toml", "signoff/kauri_sched_shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/kauri_sched.v"
odb = "build/flow/final/kauri_sched.odb"
gds = "build/flow/final/kauri_sched.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kauri_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kauri_sched_shift.sdc"]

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
