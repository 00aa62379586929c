# kauri_sched scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode
# scan_en is high while shifting, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high under test, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they get 10% each way.
set typical_only [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Scan chains
# Chains 0 to 14 shift on clk and chain 15 on pclk. The tester drives and
# strobes at 4 ns from its edge.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# Resets
# The tester holds both resets steady while it shifts, and drives them on the
# same 4 ns strobe as the chains.
set_input_delay {*}$core_clock -max 4000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 4000 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports presetn]
# In test mode presetn also reaches the core logic's registers, through the
# cold-reset bypass and the presetn synchronizer in clk, so it is timed on the
# strobe of each clock whose registers it reaches. The tester holds presetn
# for the whole shift, so a path from its launch on one clock to the other
# clock's registers is bounded at one shift period (10 ns) rather than at the
# 1.25 ns meant for register paths between the domains below; it is not cut,
# so that every crossing keeps a bound. The hold side of both crossings is
# cut below, as for every path between the domains.
set_input_delay {*}$core_clock -max 4000 -add_delay [get_ports presetn]
set_input_delay {*}$core_clock -min 0 -add_delay [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports presetn] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports presetn] -to [get_clocks pclk]

# Functional ports
# The tester holds them during shift. They keep the scan strobe so that no
# endpoint is left untimed.
set core_inputs [get_ports -filter "direction == input" {l2_* fill_* phy*}]
set core_outputs [get_ports -filter "direction == output" {l2_* fill_* phy*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Clock domains
# Every chain stays in one domain, but functional paths between the domains
# remain. They are bounded as in the functional mode, at one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
