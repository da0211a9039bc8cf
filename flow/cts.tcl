set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/place.odb

# The tree builder stops with both corners loaded (CTS-0118, no layout found
# for its dummy load), so the tree is built at the slow corner alone and
# repaired at both in the next stage.
set kit_corners slow
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/pin_cells.tcl
set report_prefix $build_dir/cts
file delete $report_prefix.summary.txt
read_sdc $::env(SDC_FUNC)

# MACRO CLOCKS
# The SRAM read data has about 1 ns after the macro's clock-to-output, and the
# macro inputs need some 0.3 ns of hold. So the macro clock pins stay off the
# register tree, and each macro is fed from the clock port through a buffer of
# its own beside its pins, which clocks it well before the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_clock_pins [$inst getName] $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Release 2.0 builds its tree below a planned trunk (flow/clock_trunk.tcl),
# and its macro clock buffers hang on the trunk of their half of the die.
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $flow_dir/clock_trunk.tcl
} else {
  # The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
  # at most 8 sinks and the trunk is buffered every 100 um. The tree's wires
  # keep the default rule: with the doubled spacing of the builder's rule, global
  # routing corrupted the usage of a gcell at the clock pin (GRT-0228).
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
  set_propagated_clock [all_clocks]
  proc macro_clock_source {x} {
    return $::clock_net
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
dict for {name pins} $macro_clock_pins {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set pin_box [[lindex $pins 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [macro_clock_source [$pin_box xMin]]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  # Just outside the halo on the macro's pin side
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + 12000}]
  } else {
    set y [expr {[$box yMin] - 16000}]
  }
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
  $buffer setPlacementStatus PLACED
  incr index
}

# LEAF BUFFERS BESIDE THEIR SINKS
# The builder sets a leaf buffer at its branch point, and where that falls on
# a macro the buffer is legalized at the macro's edge. In routed run R1e one
# north of queue macro 2 drove four subfield flops south of it over 228 fF of
# wire: 216 ps of slew at their clock pins at the typical corner, against
# 150 ps. A leaf buffer, one that drives no other tree buffer, whose sinks lie
# more than 60 um from it on average moves to the sink nearest their
# centroid. Its input wire grows instead, whose load is one buffer input.
# Sinks are register, gate and macro clock pins.
set dbu [$block getDbUnitsPerMicron]
proc tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf)_} [$inst getName]]
}
# Pass "leaf" moves the buffers that drive sinks alone. Pass "mixed" then
# moves those that drive sinks beside other tree buffers: in the first run
# with leaf moves, one such buffer north of the table macros was left behind
# its moved leaves and drove shot_queue.count[0] south of them with 382 ps of
# clock slew at typical.
set moved_leaves 0
foreach pass {leaf mixed} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || $sinks eq "" || ![tree_buffer [$driver getInst]]} {
      continue
    }
    set buffers 0
    set sx 0
    set sy 0
    foreach sink $sinks {
      incr buffers [tree_buffer [$sink getInst]]
      lassign [$sink getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {($pass eq "leaf" && $buffers > 0) || ($pass eq "mixed" && ($buffers == 0 || $buffers == [llength $sinks]))} {
      continue
    }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    lassign [$driver getAvgXY] - dx dy
    set spread 0
    set nearest ""
    foreach sink $sinks {
      lassign [$sink getAvgXY] - x y
      set spread [expr {$spread + abs($x - $dx) + abs($y - $dy)}]
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    if {$spread / [llength $sinks] <= 60 * $dbu} {
      continue
    }
    set inst [$driver getInst]
    $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
    $inst setPlacementStatus PLACED
    incr moved_leaves
  }
}
summary "leaf buffers moved beside their sinks: $moved_leaves"

# LEAVES ACROSS A MACRO
# The builder can put sinks on both sides of a macro in one leaf cluster. In
# run R7 clkbuf_5_7_0_subfield.stage_clk stood in the front channel beside
# two of its sinks and drove two subfield flops in the middle band, some
# 230 um away round queue macro 2: 202.9 ps of slew at their clock pins at
# the typical corner, against 150 ps. Run R6 had 21 leaves with a sink over
# 200 um away and none over the limit, so distance alone does not break it;
# but no sink needs to hang so far from its leaf. Sinks more than 200 um from
# their leaf buffer get a buffer of their own beside them, whose input wire
# carries the distance instead.
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far {}
  set near 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![tree_buffer [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[tree_buffer [$iterm getInst]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $dx) + abs($y - $dy) > 200 * $dbu} {
      lappend far [list $x $y $iterm]
    } else {
      incr near
    }
  }
  if {!$leaf || $far eq "" || $near == 0} {
    continue
  }
  set sx 0
  set sy 0
  foreach sink $far {
    set sx [expr {$sx + [lindex $sink 0]}]
    set sy [expr {$sy + [lindex $sink 1]}]
  }
  set loads [get_pins [lmap sink $far {string map {\\ {}} "[[[lindex $sink 2] getInst] getName]/[[[lindex $sink 2] getMTerm] getName]"}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {$sx / [llength $far] / double($dbu)}] [expr {$sy / [llength $far] / double($dbu)}]] \
    -buffer_name clock_split_$split_leaves
  [[lindex $far 0 2] getNet] setSigType CLOCK
  incr split_leaves
}
summary "leaf nets split across a macro: $split_leaves"

global_connect
estimate_parasitics -placement
repair_clock_nets
legalize_holding_port_buffers
check_placement
global_connect

# BALANCE BELOW THE TRUNK
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $flow_dir/clock_balance.tcl
  legalize_holding_port_buffers
  check_placement
  global_connect
}

# TIMING OF THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_timing_summary tree
report_clock_skew > $report_prefix.skew.txt

write_db $build_dir/cts.odb
