set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/place.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
set report_prefix $build_dir/cts
file delete $report_prefix.summary.txt
read_sdc $::env(SDC_FUNC)

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is buffered every 100 um.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_timing_summary tree

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with a small
# hold margin for the parasitics that routing adds.
set_max_transition 0.6 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_timing_summary cts
report_stages
report_clock_skew > $report_prefix.skew.txt
report_design_area >> $report_prefix.summary.txt

write_db $build_dir/cts.odb
