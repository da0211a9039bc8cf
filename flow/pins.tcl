# Pin regions by edge, found from the macros, clear of their 10 um halo.
# Sourced at the floorplan, with no cells placed, and again after a first
# global placement, so that each pin takes the slot nearest its cells.
set pin_clearance 10.0

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Edges in um of a master's instances, west to east
proc macro_edges {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return [lsort -real -index 0 $edges]
}

# A release with a macro plan of its own takes its pin regions from it.
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
  set plan_step pins
  source $::env(MACRO_PLAN)
  return
}

set pin_die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set queue_edges [macro_edges RM_IHPSG13_2P_256x32_c2_bm_bist]
set lowest [tcl::mathfunc::min {*}[lmap edge $queue_edges {lindex $edge 1}]]
set south_queues {}
foreach edge $queue_edges {
  if {[lindex $edge 1] == $lowest} {
    lappend south_queues $edge
  }
}
set upper_queue [lindex [lsort -real -index 1 $queue_edges] end]
set coefficient_edges [macro_edges RM_IHPSG13_1P_256x64_c2_bm_bist]

# Shot link on the west edge, across the mouth of the front channel
set channel_bottom [expr {[lindex $south_queues 0 3] + $pin_clearance}]
set channel_top [expr {[lindex $upper_queue 1] - $pin_clearance}]
set_io_pin_constraint -region left:$channel_bottom-$channel_top \
  -pin_names [ports_matching {shot_valid shot_ready shot_marker shot_data*}]

# Corrected-shot bus on the east edge, beside the output stage in the middle
# band. It starts above the settling macro, lower than the queue macro's top,
# because the output registers gather right above that macro and their pins
# crowded the lowest slots of the edge.
set band_bottom [expr {[lindex [macro_edges RM_IHPSG13_1P_256x16_c2_bm_bist] end 3] + $pin_clearance}]
set band_top [expr {[lindex $coefficient_edges end 1] - $pin_clearance}]
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names [ports_matching {dac_valid dac_data*}]

# Register port on the north edge east of the coefficient macros. The pins
# use the whole edge from the macro's east side, since 81 pins in 85 um
# overflowed the margin above the front end.
set front_end_left [lindex $coefficient_edges end 2]
set_io_pin_constraint -region top:$front_end_left-$pin_die_width \
  -pin_names [ports_matching {cfg_clk cfg_rst_n reg_*}]

# Clock, reset and test on the south edge east of the shot queue
set test_left [expr {[lindex $south_queues end 2] + $pin_clearance}]
set_io_pin_constraint -region bottom:$test_left-$pin_die_width \
  -pin_names [ports_matching {clk rst_n test_mode scan_*}]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10 -min_distance 1 -min_distance_in_tracks
