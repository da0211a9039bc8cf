# Register cloning from placed timing. Sourced by place.tcl after global
# placement and before scan stitching, with fanout_drivers already counted.
set block [ord::get_db_block]

# PLACED TIMING
# An unbuffered net of a hundred loads has a slew of nanoseconds, so slack
# is read after a trial electrical repair. Its buffers are then removed, and
# the repair after stitching buffers the cloned nets afresh.
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# SELECTION
# Above 32 loads a driver needs two levels of buffers at the kit's fanout
# limit of 8. A margin of 1.0 ns covers the 0.6 ns that setup loses from
# placement to global route here, plus some margin for routing detours.
set clone_fanout 32
set clone_margin 1.0
set clone_candidates {}
foreach entry $fanout_drivers {
  lassign $entry name loads
  if {$loads <= $clone_fanout} {
    continue
  }
  set slack [get_property [get_pins "$name/Q"] slack_max]
  lappend clone_candidates [list $name $loads $slack]
}
set cloned [dict create]
foreach entry $clone_candidates {
  lassign $entry name loads slack
  if {$slack < $clone_margin} {
    dict set cloned $name [dict create fanout $loads placed_slack $slack]
  }
}
# remove_buffers with no names strips every buffer, so only the new ones are named.
set trial_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend trial_buffers [$inst getName]
  }
}
if {$trial_buffers ne ""} {
  remove_buffers {*}$trial_buffers
}

# LOAD GROUPS
# Loads are split by k-means on their locations, from seeds spread along the
# longer side of their bounding box, into one group for each copy.
proc load_groups {loads count} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set size [llength $sorted]
  set centers {}
  for {set group 0} {$group < $count} {incr group} {
    set chunk [lrange $sorted [expr {$group * $size / $count}] [expr {($group + 1) * $size / $count - 1}]]
    lappend centers [list [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 0}]] / [llength $chunk]}] \
                          [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / [llength $chunk]}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach load $loads {
      lassign $load x y
      set best 0
      set nearest inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centers $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $group
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set centers [lmap group $groups center $centers {
      if {$group eq ""} {
        set center
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}] \
             [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      }
    }]
  }
  return [lmap group $groups center $centers {expr {$group eq "" ? [continue] : [list $center $group]}}]
}

# CLONES
# Each copy takes the original's master and every input net, so D, clock,
# reset and the scan pins match; stitching then threads the copies into the
# chains with the other flops. Detailed placement legalizes them later.
dict for {name facts} $cloned {
  set original [$block findInst $name]
  set q_net [[$original findITerm Q] getNet]
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [expr {min(4, max(2, int(ceil([dict get $facts fanout] / double($clone_fanout)))))}]
  set groups [load_groups $loads $count]

  # The original keeps the group nearest to it, and with it any port load.
  lassign [$original getLocation] ox oy
  set groups [lsort -command [list apply {{ox oy a b} {
    lassign [lindex $a 0] ax ay
    lassign [lindex $b 0] bx by
    expr {abs($ax - $ox) + abs($ay - $oy) < abs($bx - $ox) + abs($by - $oy) ? -1 : 1}
  }} $ox $oy] $groups]

  set copies [list $name]
  set index 0
  foreach group $groups {
    lassign $group center members
    lassign $center cx cy
    set width [[$original getMaster] getWidth]
    set height [[$original getMaster] getHeight]
    if {$index == 0} {
      set inst $original
    } else {
      set inst [odb::dbInst_create $block [$original getMaster] "${name}_clone$index"]
      foreach iterm [$original getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
          [$inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$q_net getName]_clone$index"]
      [$inst findITerm Q] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend copies [$inst getName]
    }
    $inst setLocation [expr {round($cx - $width / 2)}] [expr {round($cy - $height / 2)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  dict set cloned $name copies $copies
  dict set cloned $name groups [lmap group $groups {llength [lindex $group 1]}]
  puts [format "clone %s: fanout %d, placed slack %.3f ns, %d copies with %s loads" $name \
    [dict get $facts fanout] [dict get $facts placed_slack] [llength $copies] [dict get $cloned $name groups]]
}
global_connect
