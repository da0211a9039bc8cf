set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/cts.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/pin_cells.tcl
set report_prefix $build_dir/repair
file delete $report_prefix.summary.txt

# CONSTRAINTS
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_timing_summary tree

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with a hold
# margin of 0.1 ns for the parasitics that routing adds: with 0.03 ns, hold
# read -0.125 ns at global route.
# A hold buffer must leave 0.6 ns of setup slack, since setup reads about
# 0.6 ns worse at global route than here. Without that margin, repair put
# 0.6 ns delay cells on the outputs of subfield.shot[4] and evaluator.shot[3]
# for the hold of their scan paths (SCD of the next flop in the chain), and
# each of the twelve endpoints that missed setup at global route had one on
# its path (worst -0.224 ns).
set_max_transition 0.6 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.6
# A hold buffer that now drives SRAM pins from afar gets a pin-edge buffer,
# and legalization holds the port buffers at their pins (flow/pin_cells.tcl).
summary "hold repair: macro input buffers [buffer_far_macro_inputs repair_pin_buffer]"
legalize_holding_port_buffers
check_placement
summary "port buffers: farthest from its pin [farthest_port_buffer]"
global_connect

# REPORTS
estimate_parasitics -placement
report_timing_summary repair
report_stages
report_design_area >> $report_prefix.summary.txt

write_db $build_dir/repair.odb
