# SPARE CELL GROUPS
# A group is one row of cells. Each input is tied low to the tie cell before
# it in the row (8 loads each, the kit's fanout limit), so the flop is held
# in reset, and every output is open.
# The flop's clock pin is on clk rather than tied: a tied clock pin is an
# unclocked register pin to check_setup, which this stage and the sign-off
# need clean. A clock sink cannot be dont_touch, because the tree builder
# stops on it (ODB-0370), but with its inputs tied and Q open the flop is on
# no timed path, so no repair changes it. Gates and tie cells are dont_touch.
set spare_cells {
  tie0  sg13g2_tielo
  flop  sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  tie1  sg13g2_tielo
  inv   sg13g2_inv_1
  buf   sg13g2_buf_1
  mux2  sg13g2_mux2_1
  aoi   sg13g2_a21oi_1
}
set db [ord::get_db]
set group_width 0
foreach {kind master} $spare_cells {
  incr group_width [[$db findMaster $master] getWidth]
}

# ROWS AND PASSAGES
# A group stands outside the passages (the placement blockages) wherever a
# row allows it.
set passages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend passages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set passages [lsort -integer -index 0 $passages]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set free_spans {}
foreach row $rows {
  lassign $row x0 y0 x1 y1 orient
  set pieces [list [list $x0 $x1]]
  foreach passage $passages {
    lassign $passage px0 py0 px1 py1
    if {$py0 >= $y1 || $py1 <= $y0} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if {$px0 > $a} {
        lappend cut [list $a [expr {min($b, $px0)}]]
      }
      if {$px1 < $b} {
        lappend cut [list [expr {max($a, $px1)}] $b]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece a b
    set a [expr {$x0 + ($a - $x0 + $site_width - 1) / $site_width * $site_width}]
    lappend free_spans [list $a $y0 $b $y1 $orient]
  }
}

# Left edge, row bottom, orientation and centre of the group nearest (x, y)
proc spare_spot {x y spans width site_width} {
  set best {}
  foreach span $spans {
    lassign $span x0 y0 x1 y1 orient
    if {$x1 - $x0 < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set left [expr {$x0 + ($left - $x0) / $site_width * $site_width}]
    set distance [expr {abs($left + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $y0 $orient [expr {$left + $width / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  return [lrange $best 1 end]
}

# Points that a group at spot leaves uncovered, measured to its nearest cell
proc spare_left {spot points reach half_width} {
  lassign $spot - - - cx cy
  return [lmap point $points {
    lassign $point px py
    if {max(0, abs($px - $cx) - $half_width) + abs($py - $cy) <= $reach} {
      continue
    }
    set point
  }]
}

# COVERAGE POINTS
# Every 10 um along every row, passages included
set step [expr {10 * $dbu}]
set uncovered {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x < $x1} {incr x $step} {
    lappend uncovered [list $x $y]
  }
  lappend uncovered [list $x1 $y]
}

# STAGGERED GRID
# A group serves the cells within 200 um in x plus y. Planning to 170 um
# leaves 30 um for legalization. Lines at most 170 um apart, with groups at
# most 340 um apart along a line and every other line offset by half that,
# put every point of the core within (340 / 2 + 170) / 2 = 170 um of a grid
# point with half the groups of a square grid. A point on a macro moves to
# the nearest row, so the points are taken in order of that move and kept
# only where they cover a row point that no earlier group does.
set reach [expr {170 * $dbu}]
set half_width [expr {$group_width / 2}]
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / (2.0 * $reach)))}]
set lines [expr {int(ceil([$core dy] / double($reach)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($lines)}]
set candidates {}
for {set line 0} {$line <= $lines} {incr line} {
  set y [expr {round([$core yMin] + $line * $pitch_y)}]
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + ($line % 2) / 2.0) * $pitch_x)}]
    if {$x <= [$core xMax]} {
      set spot [spare_spot $x $y $free_spans $group_width $site_width]
      lappend candidates [list [expr {abs([lindex $spot 3] - $x) + abs([lindex $spot 4] - $y)}] $spot]
    }
  }
}
set groups {}
foreach candidate [lsort -integer -index 0 $candidates] {
  set spot [lindex $candidate 1]
  set left [spare_left $spot $uncovered $reach $half_width]
  if {[llength $left] < [llength $uncovered]} {
    lappend groups $spot
    set uncovered $left
  }
}

# GAPS
# Rows that the grid misses beside the macros get a group each, set at the
# one of up to 100 of their points where it covers most.
while {$uncovered ne ""} {
  set stride [expr {max(1, [llength $uncovered] / 100)}]
  set best {}
  foreach spans [list $free_spans $rows] {
    for {set index 0} {$index < [llength $uncovered]} {incr index $stride} {
      lassign [lindex $uncovered $index] x y
      set spot [spare_spot $x $y $spans $group_width $site_width]
      set left [spare_left $spot $uncovered $reach $half_width]
      if {[llength $left] < [llength $uncovered] && ($best eq "" || [llength $left] < [llength [lindex $best 1]])} {
        set best [list $spot $left]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    lassign [lindex $uncovered 0] x y
    error "spares: no row can take a group near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
  }
  lappend groups [lindex $best 0]
  set uncovered [lindex $best 1]
}

# CELLS
set clock_net [[$block findBTerm clk] getNet]
set spare_area 0
set spare_count 0
set held {}
set group 0
foreach spot $groups {
  lassign $spot x y orient
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[string match tie* $kind]} {
      set tie [odb::dbNet_create $block spare_${group}_${kind}_out]
      [$inst findITerm L_LO] connect $tie
    } else {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          $iterm connect $tie
        }
      }
    }
    if {$kind ne "flop"} {
      lappend held $inst
    }
    incr x [$master getWidth]
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }
  incr group
}

# Supplies are joined before the cells become dont_touch, because
# global_connect skips a dont_touch instance.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
summary [format "spare cells: %d groups, %d cells, %.1f um2, %.2f%% of the standard-cell area" \
  $group $spare_count [expr {$spare_area / double($dbu * $dbu)}] [expr {100.0 * $spare_area / $cell_area}]]
