set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/routed.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/pin_cells.tcl
source $flow_dir/route_steps.tcl
set report_prefix $build_dir/postroute
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# ROUTED TIMING
read_parasitics $build_dir/routed.spef
report_timing_summary routed

# REPAIR ON EXTRACTED PARASITICS
# Detailed routing took a weak gate's net around the second macro row
# (3.6 ns of slew) and cost the phase-select paths 1.2 ns. Changed nets are
# estimated from an incremental global route; final_route.tcl then routes
# the repaired design afresh.
remove_fillers
set_signal_layers
set_global_route_adjustments
global_route -start_incremental -allow_congestion
set_max_transition 0.6 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.02
# A hold buffer that now drives SRAM pins from afar gets a pin-edge buffer,
# and legalization holds the port buffers at their pins (flow/pin_cells.tcl).
summary "hold repair: macro input buffers [buffer_far_macro_inputs postroute_pin_buffer]"
legalize_holding_port_buffers
check_placement
summary "port buffers: farthest from its pin [farthest_port_buffer]"
global_connect
global_route -end_incremental -allow_congestion
report_timing_summary repaired

write_db $build_dir/postroute.odb
