# Functional mode constraints
# One file serves both speed grades. The core period comes from the mode's
# variable CORE_PERIOD_NS, 8.771 ns at 114 MHz and 8.000 ns at 125 MHz: the
# sign-off configuration's [[mode]] vars, which the flow exports too. Every
# figure that follows the period is derived from it below.

source /opt/signoff/sdc.tcl

if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
  error "func.sdc: CORE_PERIOD_NS is not set to a period in ns"
}
set core_period $::env(CORE_PERIOD_NS)
set link_period 10.0

# Setup uncertainty: 3% of a clock's period, rounded up to the picosecond
proc setup_uncertainty {period} {
  return [format %.3f [expr {ceil(30.0 * $period - 1e-6) / 1000.0}]]
}

# Core clock from the ADC neighbour
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Link clock from the readout link, 100 MHz in both grades
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup [setup_uncertainty $link_period] [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test pins held in functional operation
# Scan shift and the test bypasses of resets and clock gates are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads of the neighbours
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ADC interface
set core_outside [at_mean_arrival core_clk]
set adc_inputs [get_ports {adc_hg[*] adc_lg[*] adc_marker}]
set_input_delay {*}$core_outside -max 3.5 $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs

# Core-side test ports
set core_test_inputs [get_ports {scan_en test_mode scan_core_in[*]}]
set_input_delay {*}$core_outside -max 3.5 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 4.5 [get_ports {scan_core_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_core_out[*]}]

# Link interface
set link_outside [at_mean_arrival link_clk]
set link_inputs [get_ports {link_in_data[*] link_in_valid link_out_ready}]
set link_outputs [get_ports {link_in_ready link_out_data[*] link_out_kind[*] link_out_last link_out_valid}]
set_input_delay {*}$link_outside -max 4.5 $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max 4.5 $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# Link-side test ports
set_input_delay {*}$link_outside -max 3.5 [get_ports {scan_link_in[*]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_link_in[*]}]
set_output_delay {*}$link_outside -max 4.5 [get_ports {scan_link_out[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_link_out[*]}]

# Resets
# Both resets are asserted asynchronously and released through reset synchronisers,
# so the pins are bounded to one core period rather than timed to a clock edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# The reset pins have no hold relation to either clock; the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# Crossings between core_clk and link_clk
# The clocks are asynchronous. Gray pointers and the held request data must arrive
# within one core period, so every path between the clocks gets that bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
