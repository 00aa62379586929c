# Settings that both revisions share: port budgets, power, clock-domain
# crossings and the register map's allowances. The base and the ECO
# configurations include this file beside their locked limits, so the ECO
# revision is judged at the base's targets.

# Ports that the specification gives no budget, held to the constraints'
# own values. Chain 15 shifts on pclk, the other chains on clk.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power and IR drop
# The specification states its targets at SS, so power is taken there. The
# kit's macro Liberty has clock energy and leakage of its own, and macro_mw
# adds the specification's figure to each instance on top of it, so power and
# the drop are judged at the sum. The supplies are fed at the block pins on M9.
[power]
mode = "func"
corner = "SS"
macro_mw = { fakeram_256x64 = 1.6, fakeram_256x128 = 2.8, fakeregfile_32x46 = 0.4 }

# Clock-domain crossings
# Each of these single bits is a register of its own domain, so the
# synchronizer sees one foreign flop.
[[crossing]]
scheme = "synchroniser"
from = ["crossing.request", "crossing.acknowledge", "channel0.idle", "channel1.idle"]
reason = "parameter handshake toggles and the channels' idle status, each through a two-stage synchronizer"

# The holding register is loaded only at the start of a round and is stable
# until the core has seen the request toggle and loaded its copy.
[[crossing]]
scheme = "qualified"
from = ["crossing.held"]
to = ["crossing.params"]
reason = "parameter bundle, loaded by the core only after the request toggle has passed crossing.request_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-stage synchronizers"

# Register map
# Each timing word packs four 6-bit fields at bytes 0 to 3, so bits 7:6 of
# bytes 1 to 3 are reserved, read as zero and ignore writes. Transfers are
# whole words, so paddr[1:0] is not decoded.
[[allow]]
what = "constant_output"
names = ["apb_prdata[14]", "apb_prdata[15]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "reserved bits 7:6 of bytes 1 to 3 of every register read as zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word addresses only, and reserved bits 7:6 of bytes 1 to 3 ignore writes"

[[allow]]
what = "unread_input"
names = ["l2_req0_addr[0]", "l2_req0_addr[1]", "l2_req0_addr[2]", "l2_req0_addr[3]", "l2_req0_addr[4]", "l2_req0_addr[5]", "l2_req0_addr[6]", "l2_req1_addr[0]", "l2_req1_addr[1]", "l2_req1_addr[2]", "l2_req1_addr[3]", "l2_req1_addr[4]", "l2_req1_addr[5]", "l2_req1_addr[6]"]
reason = "requests carry the byte address of a 128-byte line, whose bits 6:0 are zero"
