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
# With scan_en low the chains carry no functional data; their ports are timed
# against the shift clock in scan_shift.
set_false_path -from [get_ports {scan_in[*]}]
# The chain outputs are read only while shifting.
set_false_path -to [get_ports {scan_out[*]}]
