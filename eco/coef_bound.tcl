set eco_dir $::env(ECO_DIR)
set flow_dir [file join [file dirname [info script]] .. flow]
read_db $::env(ECO_START)
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_steps.tcl
set report_prefix $eco_dir/coef_bound
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_parasitics $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
report_timing_summary before

# Every cell of release 1.1 is locked for the whole edit, and set back to
# PLACED before the database is written.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# QUERIES
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$_*" [$inst getName]] && ![string match *_clone* [$inst getName]]
        && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "coef_bound: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "coef_bound: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "coef_bound: [$inst getName] drives no net"
}

# The one cell with inputs on every net given, of the master given
proc common_load {master nets} {
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $master [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs [$other getNet]
      }
    }
    set all 1
    foreach net $nets {
      if {$net ni $inputs} {
        set all 0
      }
    }
    if {$all && $inst ni $found} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "coef_bound: [llength $found] cells $master on [lmap net $nets {$net getName}]"
  }
  return [lindex $found 0]
}

proc input_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# PATCH POINTS
# Release 1.1 computes the restart as one NAND4 of the cause (replaced
# head, head_differs or write_hit), load_owned, the list head's valid flag
# and the inverted issue_pop. The start condition before its last term is
# NAND3(NAND2(restart_n, load_owned), issue_pop_n, list_head_valid), and it
# feeds both the start and the row-read request. A waiting access is put
# into that net, and the held restart into restart_n.
set owned [driven_net [register set_loader.load_owned]]
set head_differs [driven_net [register set_loader.head_differs]]
set write_hit [driven_net [register set_loader.write_hit]]
set coef_req [driven_net [register reg_bank.coef_req]]
set access_busy [driven_net [register set_loader.access_busy]]

set cause_cell [common_load sg13g2_or3_* [list $head_differs $write_hit]]
set restart_cell [common_load sg13g2_nand4_* [list [driven_net $cause_cell] $owned]]
set restart_n [driven_net $restart_cell]
set owned_cell [common_load sg13g2_nand2_* [list $restart_n $owned]]
set start_loads {}
foreach iterm [input_iterms [driven_net $owned_cell]] {
  if {[string match sg13g2_nand3_* [[[$iterm getInst] getMaster] getName]]} {
    lappend start_loads $iterm
  }
}
if {[llength $start_loads] != 1} {
  error "coef_bound: [llength $start_loads] NAND3 cells after [$owned_cell getName], one expected"
}
set start_n [driven_net [[lindex $start_loads 0] getInst]]
summary "coef_bound: restart_n [$restart_n getName] (driver [$restart_cell getName]), start condition [$start_n getName]"
foreach net [list $restart_n $start_n] {
  summary "coef_bound: loads of [$net getName]: [lmap iterm [input_iterms $net] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
}

# The inverted synchronous reset reaches the loader through a buffer tree
# from an inverter after the reset multiplexer, whose select is test_mode.
# The tree is found from the head_differs register's next-state gate, and
# the new gate takes the net of that tree nearest to load_owned that has
# room under the fanout limit of 8.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

set test_mode [[$block findBTerm test_mode] getNet]
set next_cell [driver_of [pin_net [register set_loader.head_differs] D]]
set reset_root ""
foreach iterm [$next_cell getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set root [buffer_root [$iterm getNet]]
  set inverter [driver_of $root]
  if {$inverter eq "" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} continue
  set multiplexer [driver_of [buffer_root [pin_net $inverter A]]]
  if {$multiplexer eq ""} continue
  foreach other [$multiplexer getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $test_mode} {
      set reset_root $root
    }
  }
}
if {$reset_root eq ""} {
  error "coef_bound: no inverted reset tree found at [$next_cell getName]"
}
# The net of a buffer tree whose driver is nearest to a cell, among those
# with fewer than 8 loads
proc roomy_tree_net {root cell} {
  set cell_box [$cell getBBox]
  set best ""
  set pending [list $root]
  while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [input_iterms $net]
    foreach iterm $loads {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [driven_net [$iterm getInst]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$cell_box xMin]) + abs([$box yMin] - [$cell_box yMin])}]
    if {[llength $loads] < 8 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "coef_bound: every net of the tree at [$root getName] is at its fanout limit"
  }
  return [lindex $best 1]
}

set anchor [register set_loader.load_owned]
set reset_tree [roomy_tree_net $reset_root $anchor]
summary "coef_bound: inverted reset from [$reset_tree getName], tree root [$reset_root getName]"

# NEW CELLS
# The router starts its incremental mode before any cell or net changes.
set_signal_layers
set_global_route_adjustments
global_route -start_incremental -allow_congestion

proc new_cell {master name connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc move_loads {from to} {
  set moved {}
  foreach iterm [input_iterms $from] {
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $to
  }
  summary "coef_bound: loads moved from [$from getName] to [$to getName]: [join $moved {, }]"
}

set access_wait_n [new_net set_loader.eco_access_wait_n]
set start_blocked [new_net set_loader.eco_start_blocked]
set restart_held_n [new_net set_loader.eco_restart_n]
set held_next [new_net set_loader.eco_restart_held_next]
set held [new_net set_loader.restart_held]
set tie [new_net set_loader.eco_restart_held_tie]
move_loads $start_n $start_blocked
move_loads $restart_n $restart_held_n

# access_wait_n = !(coef_req & !access_busy)
# start_blocked = start_n | access_wait
# restart_held_n = restart_n & !restart_held
# next restart_held = reset & restart & access_wait
set added {}
lappend added [new_cell sg13g2_nand2b_1 set_loader.eco_access_wait \
  [list A_N $access_busy B $coef_req Y $access_wait_n]]
lappend added [new_cell sg13g2_nand2b_1 set_loader.eco_start_block \
  [list A_N $start_n B $access_wait_n Y $start_blocked]]
lappend added [new_cell sg13g2_nor2b_1 set_loader.eco_restart_merge \
  [list A $held B_N $restart_n Y $restart_held_n]]
lappend added [new_cell sg13g2_nor3_1 set_loader.eco_restart_hold \
  [list A $reset_tree B $restart_held_n C $access_wait_n Y $held_next]]

# The register takes the clock leaf and the chain link of the load_owned
# register beside it, and the nearest scan enable net with room. It goes
# into the chain right after load_owned, so that chain grows by one.
set anchor_clock [pin_net $anchor CLK]
if {[llength [$anchor_clock getITerms]] > 8} {
  error "coef_bound: clock net [$anchor_clock getName] already drives [expr {[llength [$anchor_clock getITerms]] - 1}] registers"
}
set anchor_enable [roomy_tree_net [[$block findBTerm scan_en] getNet] $anchor]
set successor ""
foreach iterm [[pin_net $anchor Q] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set successor [$iterm getInst]
  }
}
if {$successor eq ""} {
  error "coef_bound: no register takes [$anchor getName] as scan data"
}
set scan_link [pin_net $successor SCD]
[$successor findITerm SCD] disconnect
set flop [new_cell sg13g2_sdfrbpq_1 {set_loader.restart_held$_SDFF_PN0_} \
  [list CLK $anchor_clock D $held_next RESET_B $tie Q $held SCD $scan_link SCE $anchor_enable]]
[$successor findITerm SCD] connect $held
summary "coef_bound: loads moved from [$scan_link getName] to [$held getName]: [$successor getName]/SCD"
lappend added $flop
lappend added [new_cell sg13g2_tiehi {set_loader.restart_held$_SDFF_PN0__tie} [list L_HI $tie]]
summary "coef_bound: restart_held after [$anchor getName] and before [$successor getName] in the chain, clock [$anchor_clock getName], scan enable [$anchor_enable getName]"

# PLACEMENT IN FILL
# Each new cell goes into the nearest run of fill cells that holds it, near
# the cells on its nets, so that no old cell moves.
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$xs eq ""} {
    error "coef_bound: [$inst getName] has no placed neighbour"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc place_in_fill {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [neighbour_centre $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set fills_by_row [dict create]
  foreach fill [$block getInsts] {
    set box [$fill getBBox]
    if {[[$fill getMaster] getType] eq "CORE_SPACER"
        && abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y) < 80 * $dbu} {
      dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] $fill]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {![dict exists $fills_by_row [$row_box yMin]]} continue
    set fills [lsort -integer -index 0 [dict get $fills_by_row [$row_box yMin]]]
    for {set first 0} {$first < [llength $fills]} {incr first} {
      set x0 [lindex $fills $first 0]
      set end $x0
      set run {}
      foreach fill [lrange $fills $first end] {
        lassign $fill fx0 fx1 cell
        if {$fx0 != $end} break
        lappend run $cell
        set end $fx1
        if {$end - $x0 >= $width} break
      }
      if {$end - $x0 < $width} continue
      set distance [expr {abs($x0 + $width / 2 - $target_x) + abs([$row_box yMin] - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x0 [$row_box yMin] [$row getOrient] $run]
      }
    }
  }
  if {$best eq ""} {
    error "coef_bound: no run of fill cells near [$inst getName] holds [[$inst getMaster] getName]"
  }
  lassign $best distance x y orient run
  foreach fill $run {
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  summary [format "coef_bound: %s (%s) at (%.2f, %.2f) um, %.1f um from its neighbours, %d fill cells taken out" \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$distance / double($dbu)}] [llength $run]]
}

foreach inst $added {
  place_in_fill $inst
}
global_connect
check_placement

# INCREMENTAL ROUTE
# Only nets whose pins changed lose their wires.
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $rerouted} {
      lappend rerouted $net
    }
  }
}
foreach net [list $start_n $restart_n [pin_net $anchor Q]] {
  if {$net ni $rerouted} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $eco_dir/coef_bound_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $eco_dir/coef_bound_antenna.txt] && $antenna_rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $eco_dir/coef_bound_drc.rpt -verbose 1
  incr antenna_rounds
}
summary "coef_bound: nets routed again ([llength $rerouted]): [join [lmap net $rerouted {$net getName}] {, }]"
summary "coef_bound: antenna rounds: $antenna_rounds"
summary "coef_bound: edit and route took [expr {[clock seconds] - $started}] s"

# FILL
filler_placement -prefix ECO12_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set new_fills {}
foreach inst [$block getInsts] {
  if {[string match ECO12_FILL_* [$inst getName]]} {
    lappend new_fills "[$inst getName] ([[$inst getMaster] getName])"
  }
}
summary "coef_bound: fill cells added: [join $new_fills {, }]"
summary "coef_bound: cells added: [join [lmap inst $added {$inst getName}] {, }]"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Each chain is walked from its scan_in port through buffers to the next
# SCD pin, in the stitching step's line format.
proc chain_next {net} {
  set flops {}
  set port ""
  set pending [list $net]
  while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [driven_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port [$bterm getName]
      }
    }
  }
  return [list $flops $port]
}

set chain_report [open $eco_dir/scan_chains.txt w]
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    lassign [chain_next $net] flops port
    if {[llength $flops] == 0 && $port eq "scan_out\[$index\]"} break
    if {[llength $flops] != 1 || [llength $chain] > 2000} {
      error "coef_bound: chain $index breaks after [llength $chain] registers at [$net getName]"
    }
    set flop [lindex $flops 0]
    lappend chain $flop
    set net [pin_net $flop Q]
  }
  puts $chain_report [format "scan chain %d: %d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  lappend lengths [llength $chain]
}
close $chain_report
summary "coef_bound: scan chains: 8, lengths $lengths"

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_extracted_parasitics $eco_dir/eco.spef
