set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/repair.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
set report_prefix $build_dir/route
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# GLOBAL ROUTE
# Signals stay on Metal2 to Metal5, TopMetal1 belongs to the grid and
# TopMetal2 to the chip. Crowding Metal2 slows detailed routing most, so it
# gives up the most capacity.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# FastRoute left 11,120 overflows where nets from the front channel meet the
# second macro row, routing them straight over the macros instead of around
# through its gaps; the CUGR maze stage finds those detours.
global_route -use_cugr -congestion_report_file $build_dir/route_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_timing_summary route
report_stages
report_design_area >> $report_prefix.summary.txt

write_db $build_dir/route.odb
