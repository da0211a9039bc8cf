# Release 2.0's clock tree on a planned trunk (Specification, Release 2.0,
# Clock tree). Sourced by flow/cts.tcl with the macro clock pins already
# taken off the clock net; macro_clock_source gives the hub that a macro
# clock buffer hangs on.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
source [file join [file dirname [info script]] clock_subtrees.tcl]

# A net never takes its driver's name: SPEF then reads the net's inner
# nodes (name:index) as pins of the cell, and drops them.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# CLOCK GATES AMONG THEIR REGISTERS
# Placement can leave a gate on the far side of a macro from most of its
# registers (run R14: set_loader.shadow[2] in the front channel, 62 of its
# 108 registers above coefficient macro 0). Each gate moves to the register
# with the least route distance to the others, and its enable wire grows
# instead.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend registers [list $x $y]
    }
  }
  lassign [$inst getLocation] gx gy
  lassign [medoid $registers] x y
  if {[route_distance $gx $gy $x $y] > 50 * $dbu} {
    $inst setLocation $x $y
    incr moved_gates
  }
}

# SINKS
# Register and clock-gate clock pins, with their locations
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $x $y $iterm]
  }
}
set sinks [lsort -integer -index 1 [lsort -integer -index 0 $sinks]]

# LOADS OF THE BRANCHES
# Clock gates hang on the branches directly, so that a gated register sees
# the same number of stages as a free one: branch, gate, gated tree against
# branch, free buffer, free tree. The free registers are split by k-means
# from a grid of 3 x 2 seeds, each group behind a buffer at its centroid.
proc nearest {x y centres} {
  set best 0
  set distance ""
  set index 0
  foreach centre $centres {
    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return $best
}

proc grid_seeds {core columns rows} {
  set seeds {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend seeds [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
                          [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
    }
  }
  return $seeds
}

# Points {x y ...} grouped around the centres, at most capacity to a group
# when capacity is given; returns {centres groups}.
proc cluster {points centres {capacity 0}} {
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    if {$capacity} {
      set pairs {}
      set index 0
      foreach point $points {
        set centre_index 0
        foreach centre $centres {
          lappend pairs [list [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}] $index $centre_index]
          incr centre_index
        }
        incr index
      }
      set placed {}
      foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair - index centre_index
        if {[dict exists $placed $index] || [llength [lindex $groups $centre_index]] >= $capacity} {
          continue
        }
        dict set placed $index 1
        lset groups $centre_index [concat [lindex $groups $centre_index] [list [lindex $points $index]]]
      }
    } else {
      foreach point $points {
        set index [nearest [lindex $point 0] [lindex $point 1] $centres]
        lset groups $index [concat [lindex $groups $index] [list $point]]
      }
    }
    set centres [lmap group $groups centre $centres {
      if {[llength $group]} {
        list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}] \
             [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
      } else {
        set centre
      }
    }]
  }
  return [list $centres $groups]
}

set gates {}
set free {}
foreach sink $sinks {
  lassign $sink x y iterm
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [list $x $y $iterm]
  } else {
    lappend free [list $x $y $iterm]
  }
}
set free_groups {3 2}
lassign [cluster $free [grid_seeds $core {*}$free_groups]] free_centres free_members

# ROOT, HUBS AND BRANCHES
# One sg13g2_buf_16 beside the clk pin drives the spine, the spine a hub
# for each half of the die and the macro hub, and a hub the branches of its
# half. Each branch drives at most six gates and free buffers, grouped by
# k-means with that capacity.
set branch_loads $gates
set index 0
foreach centre $free_centres {
  lappend branch_loads [list {*}$centre free$index]
  incr index
}
set branch_capacity 6
set branch_count [expr {([llength $branch_loads] + $branch_capacity - 1) / $branch_capacity}]
lassign [cluster $branch_loads [grid_seeds $core [expr {($branch_count + 1) / 2}] 2] $branch_capacity] branch_centres branch_members

set pin_box [$clock_port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 4 * $dbu}]
set root_net [clock_buffer clk_root_buffer $buffer_16 $root_x $root_y $clock_net]
set half [expr {[$core xMin] + [$core dx] / 2}]

# The pin stands at the south-east corner, over 1 mm from most branches,
# so a spine buffer 60% of the way to their centroid splits the long root
# wire before the hubs.
set cx [expr {[tcl::mathop::+ {*}[lmap centre $branch_centres {lindex $centre 0}]] / [llength $branch_centres]}]
set cy [expr {[tcl::mathop::+ {*}[lmap centre $branch_centres {lindex $centre 1}]] / [llength $branch_centres]}]
set spine_net [clock_buffer clk_spine $buffer_16 [expr {$root_x + 0.6 * ($cx - $root_x)}] [expr {$root_y + 0.6 * ($cy - $root_y)}] $root_net]
# The macro clock buffers hang on a hub of their own beside the spine, so
# that the hubs keep room for late trees (flow/clock_balance.tcl).
set macro_hub_net [clock_buffer clk_macro_hub $buffer_16 [expr {$root_x + 0.6 * ($cx - $root_x)}] [expr {$root_y + 0.6 * ($cy - $root_y)}] $spine_net]
set hub_nets {}
foreach side {west east} {
  set xs {}
  set ys {}
  foreach centre $branch_centres {
    lassign $centre x y
    if {($side eq "west") == ($x < $half)} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set hy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set hub_nets $side [clock_buffer clk_hub_$side $buffer_16 $hx $hy $spine_net]
}

set free_nets {}
set index 0
foreach centre $branch_centres members $branch_members {
  lassign $centre x y
  set branch_net [clock_buffer clk_branch_$index $buffer_16 $x $y [dict get $hub_nets [expr {$x < $half ? "west" : "east"}]]]
  foreach member $members {
    lassign $member mx my load
    if {[string match free* $load]} {
      set group [string range $load 4 end]
      set free_net [clock_buffer clk_free_$group [[ord::get_db] findMaster sg13g2_buf_8] $mx $my $branch_net]
      lappend free_nets $free_net
      foreach sink [lindex $free_members $group] {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $free_net
      }
    } else {
      $load disconnect
      $load connect $branch_net
    }
  }
  incr index
}

# TREES BELOW THE GATES AND FREE BUFFERS
# Each free net, gated clock net and cfg_clk gets leaves of at most eight
# sinks and levels of at most eight buffers above them. The tree builder's
# H-trees took 63 buffers in six levels for a gated net of 126 registers
# (run R14), 1,111 sg13g2_buf_16 in all, which drew 16.5 mW at the typical
# corner.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set subtree_fanout 8
set subtree_buffers 0
foreach net [concat $free_nets $gated_nets [list [[$block findBTerm cfg_clk] getNet]]] {
  set driver ""
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend nodes [list $x $y $iterm]
    }
  }
  if {![llength $nodes]} {
    continue
  }

  # Leaves, then levels of at most eight buffers
  set level 0
  while {[llength $nodes] > ($level == 0 ? 1 : $subtree_fanout)} {
    set count [expr {$level == 0 ? ([llength $nodes] + $subtree_fanout - 2) / ($subtree_fanout - 1) : ([llength $nodes] + $subtree_fanout - 1) / $subtree_fanout}]
    set next {}
    foreach cluster [subtree_clusters $nodes $count $subtree_fanout [expr {$level == 0 ? 80 * $dbu : 0}]] {
      lassign $cluster x y members
      set reach [subtree_reach $x $y $members]
      if {$level == 0} {
        set master [expr {$reach <= 60 * $dbu ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      } else {
        set master [expr {$reach <= 150 * $dbu ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
      }
      set input [subtree_buffer clkbuf_tree_$subtree_buffers $master $x $y [lmap member $members {lindex $member 2}]]
      lappend next [list $x $y $input]
      incr subtree_buffers
    }
    set nodes $next
    incr level
  }

  # Root: the free buffer itself, or a buffer beside the gate or the port
  set loads [lmap node $nodes {lindex $node 2}]
  if {$driver ne "" && [string match clk_free_* [[$driver getInst] getName]]} {
    [$driver getInst] swapMaster $buffer_16
  } elseif {[llength $nodes] > 1} {
    if {$driver ne ""} {
      lassign [$driver getAvgXY] - x y
    } else {
      set pin_box [[lindex [$net getBTerms] 0] getBBox]
      set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    }
    set loads [list [subtree_buffer clkbuf_tree_$subtree_buffers sg13g2_buf_16 $x $y $loads]]
    incr subtree_buffers
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}
set_propagated_clock [all_clocks]
summary "clock trunk: root, spine, 2 hubs, $branch_count branches, [llength $gates] gates on them ($moved_gates moved), [llength $free_nets] free groups, [llength $gated_nets] gated nets, $subtree_buffers tree buffers"

proc macro_clock_source {x} {
  return $::macro_hub_net
}
