# Release 2.0's macro plan (Specification, Release 2.0). Sourced by the
# floorplan with plan_step "macros", which places the macros, cuts the rows
# and sets the passages, and by flow/pins.tcl with plan_step "pins", which
# sets the pin regions from the placed macros. MACRO_PLAN_VARIANT picks the
# plan: stack is release 2.0's, and fold, north and stagger are the trials
# F1 to F4 (Runs, release 2.0 floorplan trials).
#
#   stack    coefficient macro 0 directly on queue macro 2, coefficient
#            macro 1 and the settling table on the north edge
#   fold     rows 1 and 2 as in 1.x, the coefficient macros stacked at the
#            north-west, facing each other across the set loader's channel
#   north    queue macro 2 alone in row 2, the tables beside coefficient
#            macro 1 on the north edge, coefficient macro 0 under it
#   stagger  as fold, with coefficient macro 0 against the east edge
#
# Every macro pin lies on the macro's bottom edge, so R0 faces south and MX
# north, and each faces the logic that it serves. Halos are 10 um and macros
# side by side stand 2 um apart, as in 1.x.
set plan_variant stack
if {[info exists ::env(MACRO_PLAN_VARIANT)] && $::env(MACRO_PLAN_VARIANT) ne ""} {
  set plan_variant $::env(MACRO_PLAN_VARIANT)
}
if {$plan_variant ni {stack fold north stagger}} {
  error "macro plan: unknown variant $plan_variant"
}

if {$plan_step eq "macros"} {
  # Heights of the channels between the rows, from the core's 1016.82 um:
  # the front channel as in 1.x, and the set loader's channel between the
  # two coefficient macros.
  set channel 150.0
  set coefficient_channel 120.0
  foreach {name variable} {channel PLAN_CHANNEL_UM coefficient_channel PLAN_COEFFICIENT_CHANNEL_UM} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set $name $::env($variable)
    }
  }

  # Row 1: the shot queue along the south edge, facing the front channel
  place $queue0 $core_left $core_bottom MX
  place $queue1 [expr {$core_left + $queue_width + $macro_gap}] $core_bottom MX
  set second_row [expr {$core_bottom + $queue_height + $channel}]
  set north_row [expr {$core_top - $coefficient_height}]
  set third_row [expr {$north_row - $coefficient_channel - $coefficient_height}]

  if {$plan_variant eq "stack"} {
    # Row 2 faces the front channel, with queue macro 2 under coefficient
    # macro 0, east ends aligned. Coefficient macro 0 stands right on top of
    # queue macro 2, halo to halo with 0.42 um to spare, pins facing north,
    # so that no logic lies between them and no net has to cross either. The
    # record rises through the gap east of them and the strip east of the
    # shaping table.
    set record_gap 130.0
    set queue2_left [expr {$core_left + $coefficient_width - $queue_width}]
    place $queue2 $queue2_left $second_row R0
    place $coefficient0 $core_left [expr {$second_row + $queue_height + 2 * $halo + 0.42}] MX
    place $shaping [expr {$core_left + $coefficient_width + $record_gap}] $second_row R0
    # North edge: coefficient macro 1 at the west facing the set loader,
    # which lies between the two coefficient macros, and the settling table
    # beside it; the register port has the north edge east of them.
    place $coefficient1 $core_left $north_row R0
    place $settling [expr {$core_left + $coefficient_width + $macro_gap}] $north_row R0
  } elseif {$plan_variant in {fold stagger}} {
    # Row 2 faces the front channel. The record rises to the evaluator
    # through the gap between queue macro 2 and the shaping table, and the
    # strip east of the settling table; together 199 um, against 272 um in
    # 1.x, since the core is 73 um narrower.
    set record_gap 130.0
    place $queue2 $core_left $second_row R0
    set shaping_left [expr {$core_left + $queue_width + $record_gap}]
    place $shaping $shaping_left $second_row R0
    place $settling [expr {$shaping_left + $shaping_width + $macro_gap}] $second_row R0
    if {$plan_variant eq "fold"} {
      # Rows 3 and 4: the coefficient pair at the north-west, pins facing
      # each other across the set loader's channel
      place $coefficient0 $core_left $third_row MX
      place $coefficient1 $core_left $north_row R0
    } else {
      # Rows 3 and 4: coefficient macro 1 at the north-west and macro 0
      # against the east edge below it, pins facing each other across the
      # set loader, which can spread east and west
      place $coefficient0 [expr {$core_right - $coefficient_width - 1.0}] $third_row MX
      place $coefficient1 $core_left $north_row R0
    }
  } else {
    # Row 2: queue macro 2 alone, so that the front channel opens into the
    # middle band over 838 um east of it
    place $queue2 $core_left $second_row R0
    # Rows 3 and 4: coefficient macro 0 faces coefficient macro 1 across the
    # set loader's channel; the tables stand beside coefficient macro 1 on
    # the north edge, facing the middle band.
    place $coefficient0 $core_left $third_row MX
    place $coefficient1 $core_left $north_row R0
    set shaping_left [expr {$core_left + $coefficient_width + $macro_gap}]
    place $shaping $shaping_left $north_row R0
    place $settling [expr {$shaping_left + $shaping_width + $macro_gap}] $north_row R0
  }

  foreach name [list $queue0 $queue1 $queue2 $shaping $settling $coefficient0 $coefficient1] {
    [$block findInst $name] setPlacementStatus FIRM
  }
  # The macros stand where their pins meet the tracks, so an edge can lie
  # off the site grid: in run R14 the rows east of coefficient macro 0
  # began 9.98 um from it. Rows are cut 0.5 um wider to keep the 10 um halo.
  cut_rows -halo_width_x [expr {$halo + 0.5}] -halo_width_y [expr {$halo + 0.5}]

  # PASSAGE KEEP-OUTS
  set box_of {}
  foreach {key name} [list queue2 $queue2 shaping $shaping settling $settling] {
    set box [[$block findInst $name] getBBox]
    dict set box_of $key [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  if {$plan_variant eq "stack"} {
    set row_top [expr {$second_row + $queue_height}]
    keep_out [lindex [dict get $box_of queue2] 2] $second_row [lindex [dict get $box_of shaping] 0] $row_top
    keep_out [lindex [dict get $box_of shaping] 2] $second_row $core_right $row_top
  } elseif {$plan_variant in {fold stagger}} {
    # Every net between the front channel and the middle band rises
    # through the gaps of row 2, as in 1.x.
    set row_top [expr {$second_row + $queue_height}]
    keep_out [lindex [dict get $box_of queue2] 2] $second_row [lindex [dict get $box_of shaping] 0] $row_top
    keep_out [lindex [dict get $box_of shaping] 2] $second_row [lindex [dict get $box_of settling] 0] $row_top
    keep_out [lindex [dict get $box_of settling] 2] $second_row $core_right $row_top
  } else {
    # The register port's nets reach their pins through the strip east of
    # the settling table, 115 um of core, kept free as the passage in 1.x.
    keep_out [lindex [dict get $box_of settling] 2] $north_row $core_right $core_top
  }
} elseif {$plan_step eq "pins"} {
  set block [ord::get_db_block]
  set pin_die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set queue_edges [lsort -real -index 1 [macro_edges RM_IHPSG13_2P_256x32_c2_bm_bist]]
  set coefficient_edges [lsort -real -index 1 [macro_edges RM_IHPSG13_1P_256x64_c2_bm_bist]]
  set shaping_edges [lindex [macro_edges RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
  set settling_edges [lindex [macro_edges RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
  set south_queue_top [lindex $queue_edges 0 3]
  set upper_queue [lindex $queue_edges end]
  set lower_coefficient [lindex $coefficient_edges 0]
  set upper_coefficient [lindex $coefficient_edges end]

  # Shot link on the west edge, across the mouth of the front channel
  set_io_pin_constraint -region left:[expr {$south_queue_top + $pin_clearance}]-[expr {[lindex $upper_queue 1] - $pin_clearance}] \
    -pin_names [ports_matching {shot_valid shot_ready shot_marker shot_data*}]

  # Corrected-shot bus on the east edge, beside the output stage in the
  # middle band: above the tables of row 2 (fold) or the front channel
  # (north), and below the north row.
  if {$plan_variant eq "stack"} {
    set band_bottom [expr {[lindex $upper_queue 3] + $pin_clearance}]
    set band_top [expr {[lindex $upper_coefficient 1] - $pin_clearance}]
  } elseif {$plan_variant eq "fold"} {
    set band_bottom [expr {[lindex $settling_edges 3] + $pin_clearance}]
    set band_top [expr {[lindex $upper_coefficient 1] - $pin_clearance}]
  } elseif {$plan_variant eq "stagger"} {
    set band_bottom [expr {[lindex $settling_edges 3] + $pin_clearance}]
    set band_top [expr {[lindex $lower_coefficient 1] - $pin_clearance}]
  } else {
    set band_bottom [expr {[lindex $upper_queue 1] + $pin_clearance}]
    set band_top [expr {[lindex $settling_edges 1] - $pin_clearance}]
  }
  set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names [ports_matching {dac_valid dac_data*}]

  # Register port on the north edge, east of the north row
  if {$plan_variant eq "stack"} {
    set front_end_left [expr {[lindex $settling_edges 2] + $pin_clearance}]
  } elseif {$plan_variant in {fold stagger}} {
    set front_end_left [expr {[lindex $upper_coefficient 2] + $pin_clearance}]
  } else {
    set front_end_left [lindex $settling_edges 2]
  }
  set_io_pin_constraint -region top:$front_end_left-$pin_die_width \
    -pin_names [ports_matching {cfg_clk cfg_rst_n reg_*}]

  # Clock, reset and test on the south edge east of the shot queue
  set test_left [expr {[lindex [lsort -real -index 0 [lrange $queue_edges 0 1]] end 2] + $pin_clearance}]
  set_io_pin_constraint -region bottom:$test_left-$pin_die_width \
    -pin_names [ports_matching {clk rst_n test_mode scan_*}]

  place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10 -min_distance 1 -min_distance_in_tracks
} else {
  error "macro plan: unknown step $plan_step"
}
