set build_dir $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES AND NETLIST
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $build_dir/synth.v
link_design coconut_dcu
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# NETLIST PREPARATION
# The buffers that ABC inserted are sized for a guessed load; placement-aware
# repair puts back the ones that are needed.
remove_buffers

# scan_replace crashes on this kit once the power grid exists, so every flop
# becomes its scan twin here, and the die is sized from the scan netlist.
scan_replace

# DIE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is held at exactly 1.5:1 and the core lies inside it by the ring
# margin. The die height is a whole number of rows, so that the core's top and
# bottom edges fall on row boundaries, and its width is then on the 0.005 um
# manufacturing grid.
set utilization $::env(UTILIZATION)
set margin_x 35.04
set margin_y 34.02
set core_target [expr {($cell_area + $macro_area) / $utilization}]
if {$::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
} else {
  # (1.5 h - 2 mx) (h - 2 my) = core area, solved for h
  set a 1.5
  set b [expr {-(2 * $margin_x + 1.5 * 2 * $margin_y)}]
  set c [expr {4 * $margin_x * $margin_y - $core_target}]
  set exact [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set die_height [expr {ceil($exact / 3.78) * 3.78}]
}
set die_width [expr {1.5 * $die_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# TRACKS
# The kit's own track offsets miss the cells' pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PLACEMENT
# Macro pins lie on the bottom edge, so a macro on the south edge is mirrored
# (MX) to face north, and every other macro stays R0 to face south.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x 0.48] [snap $y 0.42]] -orientation $orientation
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

lassign [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] queue0 queue1 queue2
lassign [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] coefficient0 coefficient1
lassign [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist] shaping
lassign [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist] settling

# Soft blockages keep global placement out of a passage, so that its tracks
# stay free for the nets that cross it; repair may still put buffers there.
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Macros side by side in a row stand 2 um apart, with no rows between them:
# at 56% the core is little wider than the coefficient row, and every other
# micron goes to the passages east of the rows.
set halo 10.0
set macro_gap 2.0
set queue_width 702.83
set queue_height 136.97
set coefficient_width 784.48
set coefficient_height 118.78
set shaping_width 416.64

# Releases 1.0 to 1.2 place the macros as below. A release with a plan of its
# own names the file in MACRO_PLAN, which places the macros, cuts the rows
# and keeps its passages free (Specification, Floorplan and Release 2.0).
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
  set plan_step macros
  source $::env(MACRO_PLAN)
} else {
  # Shot queue along the south edge, pins facing the front channel
  place $queue0 $core_left $core_bottom MX
  place $queue1 [expr {$core_left + $queue_width + $macro_gap}] $core_bottom MX

  # The second row faces down into the front channel. The record rises to the
  # evaluator through the gap between queue macro 2 and the shaping table.
  set channel 150.0
  set record_gap 201.0
  set second_row [expr {$core_bottom + $queue_height + $channel}]
  place $queue2 $core_left $second_row R0
  set shaping_left [expr {$core_left + $queue_width + $record_gap}]
  place $shaping $shaping_left $second_row R0
  place $settling [expr {$shaping_left + $shaping_width + $macro_gap}] $second_row R0

  # Coefficient macros along the north edge, pins facing the set loader
  set north_row [expr {$core_top - $coefficient_height}]
  place $coefficient0 $core_left $north_row R0
  place $coefficient1 [expr {$core_left + $coefficient_width + $macro_gap}] $north_row R0

  foreach name [list $queue0 $queue1 $queue2 $shaping $settling $coefficient0 $coefficient1] {
    [$block findInst $name] setPlacementStatus FIRM
  }

  # No rows under a macro or its halo
  cut_rows -halo_width_x $halo -halo_width_y $halo

  # PASSAGE KEEP-OUTS
  # Vertical layers cannot cross a macro, so every net between the front
  # channel and the middle band rises through the gaps of the second row,
  # which are kept free.
  set row_top [expr {$second_row + $queue_height}]
  set shaping_box [[$block findInst $shaping] getBBox]
  set settling_box [[$block findInst $settling] getBBox]
  set queue2_box [[$block findInst $queue2] getBBox]
  keep_out [expr {[$queue2_box xMax] / double($dbu)}] $second_row [expr {[$shaping_box xMin] / double($dbu)}] $row_top
  keep_out [expr {[$shaping_box xMax] / double($dbu)}] $second_row [expr {[$settling_box xMin] / double($dbu)}] $row_top
  keep_out [expr {[$settling_box xMax] / double($dbu)}] $second_row $core_right $row_top

  # The register port's pins stand on the north edge east of the coefficient
  # macros, so every net between them and the logic rises through the passage
  # between coefficient macro 1 and the core's east edge (50 um of rows, 95 um
  # to the die edge). With the front end's registers and buffers placed in it,
  # 156 nets crossed it at global route in run R6 (171 Metal4 guides at
  # y 1050 um), more than its tracks, and the router sent reg_rdata[22] and
  # reg_rdata[12] round the die (some 4.3 mm each, 0.59 pF). Kept free of
  # placed logic, the passage carries the port nets alone.
  set coefficient1_box [[$block findInst $coefficient1] getBBox]
  keep_out [expr {[$coefficient1_box xMax] / double($dbu)}] $north_row $core_right $core_top
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

# REPORT
set report [open $build_dir/floorplan.txt w]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um %.2f x %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
close $report

write_db $build_dir/floorplan.odb
