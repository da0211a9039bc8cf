# Release 2.0's clock tree on a planned trunk (Specification, Release 2.0,
# Clock tree). Sourced by flow/cts.tcl with the macro clock pins already
# taken off the clock net; macro_clock_source gives the hub that a macro
# clock buffer hangs on.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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
# for each half of the die, and a hub the branches of its half and the
# macro clock buffers there. Each branch drives at most six gates and free
# buffers, grouped by k-means with that capacity.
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
# The builder buffers each free net and each gated clock net on its own;
# without the list it would buffer the trunk again.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
# cfg_clk is listed too, or it keeps no tree at all (run R12: 133 registers
# on the pin). Without a buffer distance the builder gave the root buffer
# of each tree 16 loads (R12), over the kit's fanout limit of 8.
set tree_nets [join [lmap net [concat $free_nets $gated_nets [list [[$block findBTerm cfg_clk] getNet]]] {$net getName}]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
summary "clock trunk: root, spine, 2 hubs, $branch_count branches, [llength $gates] gates on them, [llength $free_nets] free groups, [llength $gated_nets] gated nets"

proc macro_clock_source {x} {
  return [dict get $::hub_nets [expr {$x < $::half ? "west" : "east"}]]
}
