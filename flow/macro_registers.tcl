# Rows on the pin side of a macro, nearest first: {y orient {x0 x1 ...}}
proc macro_pin_rows {block inst count} {
  set box [$inst getBBox]
  set levels [dict create]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    if {[$rbox xMax] <= [$box xMin] - $reach || [$rbox xMin] >= [$box xMax] + $reach} {
      continue
    }
    if {[$inst getOrient] eq "MX"} {
      set ok [expr {[$rbox yMin] >= [$box yMax]}]
    } else {
      set ok [expr {[$rbox yMax] <= [$box yMin]}]
    }
    if {$ok} {
      dict lappend levels [$rbox yMin] [list [$rbox xMin] [$rbox xMax] [$row getOrient]]
    }
  }
  set ys [lsort -integer [dict keys $levels]]
  if {[$inst getOrient] ne "MX"} {
    set ys [lreverse $ys]
  }
  set rows {}
  foreach y [lrange $ys 0 [expr {$count - 1}]] {
    lappend rows [list $y [dict get $levels $y]]
  }
  return $rows
}

# REGISTERS BY MACRO
# A flop whose output reaches pins of one macro only, or whose D pin is the
# only load of a macro output, is set in the rows beside those pins and held
# there through the second global placement. In routed run R3 the placer had
# pulled shaping.macro_wdata[30] toward its fan-in, above the settling macro,
# and its route to A_DIN[30] went round the macro row (350 fF, 1.809 ns of
# slew at the slow corner against the SRAM's 0.595 ns).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_registers [dict create]
set macro_register_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set targets [dict create]
  foreach iterm [macro_signal_iterms $inst] {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - px py
    if {[$iterm isInputSignal]} {
      set driver [macro_net_driver $net]
      if {$driver eq "" || ![macro_register_is_flop [$driver getInst]]} {
        continue
      }
      set own 1
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load ne $driver && [[$load_inst getMaster] isBlock] && $load_inst ne $inst} {
          set own 0
        }
      }
      if {$own} {
        dict lappend targets [[$driver getInst] getName] $px
      }
    } else {
      set flops {}
      set others 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        if {[macro_register_is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
          lappend flops [$load getInst]
        } else {
          incr others
        }
      }
      if {[llength $flops] == 1 && $others == 0} {
        dict lappend targets [[lindex $flops 0] getName] $px
      }
    }
  }
  set entries {}
  dict for {name xs} $targets {
    set sum 0
    foreach x $xs {
      set sum [expr {$sum + $x}]
    }
    lappend entries [list $name [expr {$sum / [llength $xs]}]]
  }
  dict set macro_registers [$inst getName] [lsort -integer -index 1 $entries]
}

# ROW ASSIGNMENT
# Flops west to east, each in the nearest row where it lands within one
# flop width of its pins; failing that, the row where it lands nearest.
set macro_register_rows 12
set macro_register_insts {}
set macro_register_worst 0.0
dict for {macro_name entries} $macro_registers {
  set inst [$block findInst $macro_name]
  set rows [macro_pin_rows $block $inst $macro_register_rows]
  if {$rows eq ""} {
    error "macro registers: no rows beside $macro_name"
  }
  set free [lrepeat [llength $rows] -1]
  foreach entry $entries {
    lassign $entry name target
    set flop [$block findInst $name]
    set width [[$flop getMaster] getWidth]
    set best ""
    set index 0
    foreach row $rows {
      lassign $row y segments
      set x [expr {max($target - $width / 2, [lindex $free $index])}]
      foreach segment $segments {
        lassign $segment x0 x1 orient
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        set sx [expr {$x0 + int(ceil(max(0, $x - $x0) / double($site))) * $site}]
        if {$sx >= $x0 && $sx + $width <= $x1} {
          set shift [expr {abs($sx + $width / 2 - $target)}]
          if {$best eq "" || $shift < [lindex $best 3]} {
            set best [list $index $sx $y $shift $orient]
          }
          break
        }
      }
      if {$best ne "" && [lindex $best 3] <= $width} {
        break
      }
      incr index
    }
    if {$best eq ""} {
      error "macro registers: no row place for $name beside $macro_name"
    }
    lassign $best index sx y shift orient
    lset free $index [expr {$sx + $width}]
    $flop setOrient $orient
    $flop setLocation $sx $y
    $flop setPlacementStatus FIRM
    lappend macro_register_insts $flop
    set macro_register_worst [expr {max($macro_register_worst, $shift / double($dbu))}]
    incr macro_register_count
  }
}
summary [format "macro pin registers: %d beside their pins, largest shift along the edge %.1f um" \
           $macro_register_count $macro_register_worst]

proc release_macro_registers {} {
  foreach flop $::macro_register_insts {
    $flop setPlacementStatus PLACED
  }
}
