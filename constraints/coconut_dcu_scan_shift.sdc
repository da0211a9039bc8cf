# CLOCKS
# The tester shifts both domains at 25 MHz, each chain on one clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

# TEST CONTROLS
# Scan test bypasses the reset synchronizers and holds the clock gates open.
set_case_analysis 1 [get_ports test_mode]
# Shifting: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] coconut_dcu_common.sdc]

# RESETS
# In test the reset pins drive the flops directly and are held inactive while
# shifting, so they need only a bound, one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# No hold check applies to an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# SCAN PORTS
# Chain 7 holds the cfg_clk flops, chains 0 to 6 the clk flops.
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 $compute_scan_inputs
set_input_delay {*}$outside -min 0.0 $compute_scan_inputs
set_output_delay {*}$outside -max 10.0 $compute_scan_outputs
set_output_delay {*}$outside -min 0.0 $compute_scan_outputs
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
