set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/route_repaired.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_steps.tcl
set report_prefix $build_dir/route
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# GLOBAL ROUTE AFTER REPAIR
set_signal_layers
set_global_route_adjustments
global_route_design

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30 -iterations 5
check_antennas -report_file $build_dir/route_antenna.txt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_timing_summary route
report_stages
report_design_area >> $report_prefix.summary.txt

write_db $build_dir/route.odb
