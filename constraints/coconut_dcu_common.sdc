# UNCERTAINTY AND VARIATION
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Every input, clocks included, is driven by a buffer of drive 4. An output
# load is the next block's input pin (about 4 fF) plus the wire to it at
# about 0.17 fF/um: some 30 um to the shot generator on the west, some 330 um
# across the die to the first repeater toward the DAC interfaces on the east,
# and some 90 um on the north and south edges.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports shot_ready]
set_load 0.060 [get_ports {dac_valid dac_data[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# SHOT LINK, WEST EDGE
set outside [at_mean_arrival clk]
set shot_inputs [get_ports {shot_valid shot_marker shot_data[*]}]
set_input_delay {*}$outside -max 2.9 $shot_inputs
set_input_delay {*}$outside -min 0.0 $shot_inputs
set_output_delay {*}$outside -max 2.9 [get_ports shot_ready]
set_output_delay {*}$outside -min 0.0 [get_ports shot_ready]

# CORRECTED-SHOT BUS, EAST EDGE
set_output_delay {*}$outside -max 3.65 [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_valid dac_data[*]}]

# REGISTER PORT, NORTH EDGE
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 9.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# CLOCK DOMAIN CROSSINGS
# The request and acknowledge pass two-flop synchronizers, and the held
# address, write data and read data are sampled only after the synchronized
# request or acknowledge, so each crossing needs only a bound on its delay:
# one period of the receiving clock.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The read data and acknowledge back to the configuration clock, as above.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
