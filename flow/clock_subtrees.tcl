# Clustering of clock sinks for release 2.0's trees (flow/clock_trunk.tcl)
# by a distance that goes round the macros

# OBSTACLES
# Macro outlines, merged where two stand closer than 30 um, since no clock
# wire is to pass between them
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gap [expr {30 * $dbu}]
set merged 1
while {$merged} {
  set merged 0
  set count [llength $obstacles]
  for {set i 0} {$i < $count && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
      lassign [lindex $obstacles $i] ax0 ay0 ax1 ay1
      lassign [lindex $obstacles $j] bx0 by0 bx1 by1
      if {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap} {
        set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set obstacles [lreplace [lreplace $obstacles $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

# Manhattan distance, plus the way round an obstacle that stands across
# every monotone path between the two points
proc route_distance {ax ay bx by} {
  set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
  set detour 0
  foreach obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    set left [expr {min($ax, $bx)}]
    set right [expr {max($ax, $bx)}]
    set bottom [expr {min($ay, $by)}]
    set top [expr {max($ay, $by)}]
    if {$left >= $x0 && $right <= $x1 && $bottom <= $y0 && $top >= $y1} {
      set detour [expr {max($detour, 2 * min($left - $x0, $x1 - $right))}]
    } elseif {$bottom >= $y0 && $top <= $y1 && $left <= $x0 && $right >= $x1} {
      set detour [expr {max($detour, 2 * min($bottom - $y0, $y1 - $top))}]
    }
  }
  return [expr {$distance + $detour}]
}

# Points {x y payload} in groups of at most capacity around count centres,
# seeded by farthest points; each centre moves to the member nearest the
# mean, so that it never stands on a macro. A point that finds room only
# farther than reach from its centre starts a centre of its own, since the
# last points of a greedy fill otherwise join a full group's far neighbour.
# Returns a list of {x y members}.
proc subtree_clusters {points count capacity {reach 0}} {
  set centres [list [lrange [lindex [lsort -integer -index 0 $points] 0] 0 1]]
  set nearest [lmap point $points {route_distance {*}[lrange $point 0 1] {*}[lindex $centres 0]}]
  while {[llength $centres] < $count} {
    set far 0
    set index 0
    foreach distance $nearest {
      if {$distance > [lindex $nearest $far]} {
        set far $index
      }
      incr index
    }
    set centre [lrange [lindex $points $far] 0 1]
    lappend centres $centre
    set nearest [lmap point $points distance $nearest {expr {min($distance, [route_distance {*}[lrange $point 0 1] {*}$centre])}}]
  }
  for {set round 0} {$round < 16} {incr round} {
    set pairs {}
    set index 0
    foreach point $points {
      set centre_index 0
      foreach centre $centres {
        lappend pairs [list [route_distance {*}[lrange $point 0 1] {*}$centre] $index $centre_index]
        incr centre_index
      }
      incr index
    }
    set groups [lrepeat [llength $centres] {}]
    set placed {}
    set strays {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index centre_index
      if {[dict exists $placed $index] || [llength [lindex $groups $centre_index]] >= $capacity} {
        continue
      }
      dict set placed $index 1
      if {$reach && $distance > $reach} {
        lappend strays [lrange [lindex $points $index] 0 1]
      }
      lset groups $centre_index [concat [lindex $groups $centre_index] [list [lindex $points $index]]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {![llength $group]} {
        lappend moved $centre
        continue
      }
      set mx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}]
      set my [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
      set best [lindex $group 0]
      foreach point $group {
        if {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my) < abs([lindex $best 0] - $mx) + abs([lindex $best 1] - $my)} {
          set best $point
        }
      }
      lappend moved [lrange $best 0 1]
    }
    if {[llength $strays] && $round < 8} {
      set added {}
      foreach stray $strays {
        if {![llength $added] || [tcl::mathfunc::min {*}[lmap centre $added {route_distance {*}$stray {*}$centre}]] > $reach} {
          lappend added $stray
        }
      }
      lappend moved {*}$added
    } elseif {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set clusters {}
  foreach group $groups centre $centres {
    if {[llength $group]} {
      lappend clusters [list {*}$centre $group]
    }
  }
  return $clusters
}

proc subtree_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# Largest route distance from a buffer at x y to its loads
proc subtree_reach {x y points} {
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, [route_distance $x $y {*}[lrange $point 0 1]])}]
  }
  return $reach
}

# The sink with the least route distance to the others, among at most 40
proc medoid {points} {
  set step [expr {max(1, [llength $points] / 40)}]
  set best ""
  for {set index 0} {$index < [llength $points]} {incr index $step} {
    lassign [lindex $points $index] x y
    set total 0
    foreach point $points {
      incr total [route_distance $x $y {*}[lrange $point 0 1]]
    }
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total $x $y]
    }
  }
  return [lrange $best 1 2]
}
