set eco_dir $::env(ECO_DIR)
set flow_dir [file join [file dirname [info script]] .. flow]
read_db $::env(ECO_START)
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_steps.tcl
set report_prefix $eco_dir/clock_root
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_parasitics $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# CLOCK PIN AND ITS LOADS
set port [$block findBTerm clk]
set pin_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set loads {}
foreach iterm [$pin_net getITerms] {
  lappend loads [$iterm getInst]
}
summary [format "clock_root: clk drives %d cells, pin at (%.2f, %.2f) um" [llength $loads] \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
foreach corner $corners {
  sta::redirect_string_begin
  report_net -corner $corner -digits 4 clk
  summary "before, $corner corner:\n[string trim [sta::redirect_string_end]]"
}
sta::redirect_string_begin
foreach pin [get_pins -of_objects [get_nets clk]] {
  report_slews -digits 3 $pin
}
summary "before, slews on clk:\n[string trim [sta::redirect_string_end]]"
report_timing_summary before
set_signal_layers
set_global_route_adjustments
global_route -start_incremental -allow_congestion

# ROOT BUFFER
# One sg13g2_buf_16 next to the pin takes over the seven loads. It goes into
# the nearest run of fill cells that can hold it, so that no other cell moves,
# and only the fill cells under it are taken out.
set master [[ord::get_db] findMaster sg13g2_buf_16]
set width [$master getWidth]
set fills_by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"
      && abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) < 200 * $dbu} {
    dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set best ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {![dict exists $fills_by_row [$row_box yMin]]} continue
  set fills [dict get $fills_by_row [$row_box yMin]]
  set fills [lsort -integer -index 0 $fills]
  for {set first 0} {$first < [llength $fills]} {incr first} {
    set x0 [lindex $fills $first 0]
    set end $x0
    set run {}
    foreach fill [lrange $fills $first end] {
      lassign $fill fx0 fx1 inst
      if {$fx0 != $end} break
      lappend run $inst
      set end $fx1
      if {$end - $x0 >= $width} break
    }
    if {$end - $x0 < $width} continue
    set distance [expr {abs($x0 + $width / 2 - $pin_x) + abs([$row_box yMin] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x0 [$row_box yMin] [$row getOrient] $run]
    }
  }
}
if {$best eq ""} {
  error "clock_root: no run of fill cells near the clk pin holds [$master getName]"
}
lassign $best distance buffer_x buffer_y orient removed_fills
set removed_names {}
foreach inst $removed_fills {
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}
summary "clock_root: fill cells taken out: [join $removed_names {, }]"

set buffer [odb::dbInst_create $block $master clk_root_buffer]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach inst $loads {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $pin_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
}
[$buffer findITerm A] connect $pin_net
[$buffer findITerm X] connect $root_net
$buffer setOrient $orient
$buffer setLocation $buffer_x $buffer_y
$buffer setPlacementStatus PLACED
global_connect
summary [format "clock_root: clk_root_buffer (%s) at (%.2f, %.2f) um, %.1f um from the pin" \
  [$master getName] [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}] \
  [expr {$distance / double($dbu)}]]
check_placement

# INCREMENTAL ROUTE
# Only the pin's net loses its wires. The database was written by the router
# and never extracted in that session, so its wires read back as routed (Runs, E1).
odb::dbWire_destroy [$pin_net getWire]
set rerouted [list [$pin_net getName] [$root_net getName]]
global_route -end_incremental -allow_congestion
detailed_route -output_drc $eco_dir/clock_root_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $eco_dir/clock_root_antenna.txt] && $antenna_rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $eco_dir/clock_root_drc.rpt -verbose 1
  incr antenna_rounds
}
summary "clock_root: nets routed again: [join $rerouted {, }], antenna rounds: $antenna_rounds"
summary "clock_root: edit and route took [expr {[clock seconds] - $started}] s"

# FILL
filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set new_fills {}
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    lappend new_fills "[$inst getName] ([[$inst getMaster] getName])"
  }
}
summary "clock_root: fill cells added: [join $new_fills {, }]"

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_extracted_parasitics $eco_dir/eco.spef
