set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/final.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
set report_prefix $build_dir/final
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# EXTRACTION
# One pattern set for both corners, read once for each corner so that the
# fast corner is timed with it too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# ROUTED TIMING
report_timing_summary final
report_stages
report_design_area >> $report_prefix.summary.txt
