# CLOCKS
create_clock -name clk -period 7.30 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

# TEST CONTROLS
# test_mode is static and low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] coconut_dcu_common.sdc]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer
# in their own domain, so the pin needs only a bound, one period of its clock.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]
# The configuration reset is bounded like the compute reset.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold check applies to an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# SCAN PORTS
# With scan_en low the chains carry no functional data, but their ports keep
# a small budget against the chains' clocks so that every path stays timed.
# Chain 7 holds the cfg_clk flops, chains 0 to 6 the clk flops.
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.0 $compute_scan_inputs
set_input_delay {*}$outside -min 0.0 $compute_scan_inputs
set_output_delay {*}$outside -max 2.0 $compute_scan_outputs
set_output_delay {*}$outside -min 0.0 $compute_scan_outputs
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
