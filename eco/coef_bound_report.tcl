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
foreach net {clk clk_root} {
  foreach corner $corners {
    sta::redirect_string_begin
    report_net -corner $corner -digits 4 $net
    summary "after, $corner corner:\n[string trim [sta::redirect_string_end]]"
  }
}

# PATHS THROUGH THE NEW CELLS
# The worst setup path at the slow corner and hold path at the fast corner
# through each new gate's output and into the new register.
set points {
  set_loader.eco_access_wait/Y set_loader.eco_start_block/Y set_loader.eco_restart_merge/Y
  set_loader.eco_restart_hold/Y set_loader.restart_held$_SDFF_PN0_/Q
}
file delete $eco_dir/eco.paths.txt
foreach point $points {
  set pin [get_pins -quiet $point]
  if {[llength $pin] != 1} {
    error "coef_bound_report: pin $point not found"
  }
  foreach {delay corner} {max slow min fast} {
    sta::redirect_string_begin
    report_checks -through $pin -path_delay $delay -corner $corner -digits 3 -fields {slew cap}
    set text [sta::redirect_string_end]
    set handle [open $eco_dir/eco.paths.txt a]
    puts $handle $text
    close $handle
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
      error "coef_bound_report: no slack through $point ($delay, $corner)"
    }
    summary [format "coef_bound_report: through %-34s %s %-4s slack %7.3f ns" $point $corner $delay $slack]
  }
}
report_checks -through [get_pins set_loader.eco_start_block/Y] -path_delay max -corner slow -digits 3 \
  -format full_clock_expanded > $eco_dir/eco.start_path.txt
report_stages
