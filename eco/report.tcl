set eco_dir $::env(ECO_DIR)
set flow_dir [file join [file dirname [info script]] .. flow]
read_db $eco_dir/eco.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_steps.tcl
set report_prefix $eco_dir/eco
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_parasitics $eco_dir/eco.spef

# ROUTED TIMING
report_timing_summary after
foreach corner $corners {
  foreach net {clk clk_root} {
    sta::redirect_string_begin
    report_net -corner $corner -digits 4 $net
    summary "after, $corner corner:\n[string trim [sta::redirect_string_end]]"
  }
}

# ROOT SLEWS
sta::redirect_string_begin
foreach pin [get_pins -of_objects [get_nets clk_root]] {
  report_slews -digits 3 $pin
}
summary "slews on clk_root:\n[string trim [sta::redirect_string_end]]"
report_stages
