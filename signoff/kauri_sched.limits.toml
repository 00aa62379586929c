# Kauri-SCHED sign-off limits, from the specification's targets.
# Corners are the kit's defaults: SS for setup, FF for hold, TT typical.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Clocks: functional mode first, then scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets, functional mode only.
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: one column command per channel per cycle on row-hit reads
# across bank groups, printed by the workload run as
# "FIGURE column_rate_permille N" (the lower of the two channels).
[[goal]]
figure = "bench_column_rate_permille"
min = 1000

# Latency: an uncontended metadata-hit read reaches its first command within
# 5 cycles, printed as "FIGURE hit_latency_cycles N".
[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

# Outline: the frozen RTL at 52% starting utilization and about 1.3:1 gives
# a die of 221.40 x 171.18 um (37,899 um2); the ceiling leaves room for
# snapping to rows and sites only.
[[goal]]
figure = "die_area_um2"
max = 38300
