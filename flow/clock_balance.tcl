# Balance of the branches below release 2.0's trunk. The tree builder
# balances each net that it was given, but not one net against another, so
# a gated tree and a free tree of the same branch can arrive a few stages
# apart. Each tree whose registers arrive on average more than
# balance_window early gets buffers in front of its gate or free buffer,
# one stage at a time, until it is within the window of the mean.
set balance_window 0.10
set balance_cell sg13g2_buf_4

# The gate or free buffer at the top of a register's tree
proc tree_top {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" || [string match clk_free_* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc tree_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] - pins means
  set trees [dict create]
  dict for {pin corners} $pins {
    set top [tree_top [sta::sta_to_db_inst [$pin instance]]]
    if {$top ne ""} {
      dict lappend trees [$top getName] [dict get $corners slow]
    }
  }
  return [list [dict get $means slow] $trees]
}

# PROMOTION OF LATE TREES
# A tree later than the window behind the mean moves from its branch to the
# branch's hub while the hub drives fewer than eight loads, the latest first,
# which takes one stage off it.
set promoted 0
lassign [tree_arrivals] mean trees
set late {}
dict for {name times} $trees {
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$average > $mean} {
    lappend late [list $average $name]
  }
}
foreach entry [lsort -real -decreasing -index 0 $late] {
  set top [$block findInst [lindex $entry 1]]
  set input [$top findITerm [expr {[$top findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clk_branch_* [$driver getName]]} {
    continue
  }
  set hub_net [[$driver findITerm A] getNet]
  if {[llength [$hub_net getITerms]] > 8} {
    continue
  }
  $input disconnect
  $input connect $hub_net
  incr promoted
}

set balance_buffers 0
for {set round 0} {$round < 4} {incr round} {
  lassign [tree_arrivals] mean trees
  set early {}
  dict for {name times} $trees {
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$average < $mean - $balance_window * 1e-9} {
      lappend early $name
    }
  }
  if {![llength $early]} {
    break
  }
  foreach name [lsort $early] {
    set top [$block findInst $name]
    set input [expr {[$top findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    lassign [[$top findITerm $input] getAvgXY] - x y
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins "[string map {\\ {}} $name]/$input"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_balance_$balance_buffers
    incr balance_buffers
  }
}
lassign [tree_arrivals] mean trees
set spread [lmap {name times} $trees {expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}}]
summary [format "clock balance: %d trees promoted, %d buffers, mean arrival %.3f ns, trees from %+.3f to %+.3f ns of it (placement estimate)" \
  $promoted $balance_buffers [expr {$mean * 1e9}] [expr {[tcl::mathfunc::min {*}$spread] * 1e9}] [expr {[tcl::mathfunc::max {*}$spread] * 1e9}]]
