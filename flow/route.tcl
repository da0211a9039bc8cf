set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/repair.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/pin_cells.tcl
source $flow_dir/route_steps.tcl
set report_prefix $build_dir/route
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# METAL5 KEEP-OUT AT THE MACRO PIN EDGES
# The macro grid's last VSS strap over the mirrored queue macros lies on
# their pin edge (y 169.02 to 171.02 over queue macro 1). CUGR counted the
# Metal5 tracks of the gcell row across that edge as free and sent a long
# repair net along it, and detailed routing never cleared its short to the
# strap (1 marker after 100 iterations, run R4a). A Metal5 obstruction from
# 5 um inside each macro's pin edge to 2 um outside it takes that gcell row
# out of global routing (17 long Metal5 guides across the edge, none after).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] - 5 * $dbu}]
    set y1 [expr {[$box yMax] + 2 * $dbu}]
  } else {
    set y0 [expr {[$box yMin] - 2 * $dbu}]
    set y1 [expr {[$box yMin] + 5 * $dbu}]
  }
  odb::dbObstruction_create $block $metal5 [$box xMin] $y0 [$box xMax] $y1
}

# GLOBAL ROUTE
set_signal_layers
set_global_route_adjustments
# On release 1.0's plan FastRoute left 11,120 overflows where nets from the
# front channel meet the second macro row, routing them straight over the
# macros instead of around through its gaps, and the CUGR maze stage finds
# those detours; release 2.0's plan routes with FastRoute (route_steps.tcl).
# Remaining overflow is allowed here so that repair can run.
global_route_design

# TIMING REPAIR AT GLOBAL ROUTE
# Repair reroutes the nets that it changes in FastRoute's incremental mode,
# which stops on any overflow (GRT-0232) unless congestion is allowed. A
# second CUGR run in the same session counts the first one's usage again
# (3,659 overflows for 20), so reroute.tcl routes the repaired design afresh.
# Setup keeps a margin of 0.1 ns, since repair after detailed routing is
# slow, and hold 0.1 ns, since 0.03 ns left nothing at sign-off. A hold
# buffer leaves 0.1 ns of setup slack.
estimate_parasitics -global_routing
report_timing_summary route_before_repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1
# A hold buffer that now drives SRAM pins from afar gets a pin-edge buffer,
# and legalization holds the port buffers at their pins (flow/pin_cells.tcl).
summary "hold repair: macro input buffers [buffer_far_macro_inputs route_pin_buffer]"
legalize_holding_port_buffers
check_placement
summary "port buffers: farthest from its pin [farthest_port_buffer]"
global_connect

write_db $build_dir/route_repaired.odb
