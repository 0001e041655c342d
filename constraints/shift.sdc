# Scan shift mode constraints
# The tester shifts at 25 MHz in both speed grades, so the period is set here;
# every figure that follows it is derived from it below.

source /opt/signoff/sdc.tcl

set shift_period 40.0
# Setup uncertainty: 3% of the period, rounded up to the picosecond
set shift_uncertainty [format %.3f [expr {ceil(30.0 * $shift_period - 1e-6) / 1000.0}]]
# Port budgets: a quarter of the period on each side
set shift_budget [expr {0.25 * $shift_period}]

# Core clock from the tester
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup $shift_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Link clock from the tester
create_clock -name link_clk -period $shift_period [get_ports link_clk]
set_clock_uncertainty -setup $shift_uncertainty [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test pins held during shift
# Every scan flop takes its scan input, and test_mode bypasses the reset
# synchronisers and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads of the tester
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core-side ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {adc_hg[*] adc_lg[*] adc_marker scan_en test_mode scan_core_in[*]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget [get_ports {scan_core_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_core_out[*]}]

# Link-side ports
set link_outside [at_mean_arrival link_clk]
set link_inputs [get_ports {link_in_data[*] link_in_valid link_out_ready scan_link_in[*]}]
set link_outputs [get_ports {link_in_ready link_out_data[*] link_out_kind[*] link_out_last link_out_valid scan_link_out[*]}]
set_input_delay {*}$link_outside -max $shift_budget $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max $shift_budget $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# Resets
# The tester holds both resets, which reach every flop directly in test mode,
# so the pins are bounded to one shift period rather than timed to a clock edge.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# The reset pins have no hold relation to either clock; the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# Crossings between core_clk and link_clk
# The tester runs the two clocks apart, and no chain crosses between them,
# so any path between the clocks is bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Hold has no meaning between the two tester clocks; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
