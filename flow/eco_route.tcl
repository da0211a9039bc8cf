set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
foreach input {eco.odb routed_final.odb} {
  if {![file exists $build_dir/$input]} {
    error "eco route: $build_dir/$input not found"
  }
}
read_db $build_dir/eco.odb
set kit_corners slow
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_steps.tcl
set report_prefix $build_dir/eco_route
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# CELLS THE ECO CHANGED
# eco.tcl only swaps masters, but its legalization can shift the neighbours
# of a wider cell. So every cell but fill, which the ECO removes, is compared
# in master, place and orientation with the routed database the ECO read. A
# cell added, removed or connected anew stops the stage: only the full route
# of final_route.tcl handles that.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [lsort $nets]]
    }
  }
  return $states
}

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/routed_final.odb
set routed [cell_states [[$routed_db getChip] getBlock]]
odb::dbDatabase_destroy $routed_db
set changed {}
dict for {name state} [cell_states $block] {
  if {![dict exists $routed $name]} {
    error "eco route: $name is not in routed_final.odb, and only resized cells are routed incrementally"
  }
  set before [dict get $routed $name]
  if {[lindex $state 3] ne [lindex $before 3]} {
    error "eco route: the nets of $name changed, and only resized cells are routed incrementally"
  }
  if {[lrange $state 0 2] ne [lrange $before 0 2]} {
    lappend changed [list [$block findInst $name] [lrange $before 0 2] [lrange $state 0 2]]
  }
  dict unset routed $name
}
if {[dict size $routed] > 0} {
  error "eco route: [dict size $routed] cells of routed_final.odb are gone, [lindex [dict keys $routed] 0] first"
}

# INCREMENTAL ROUTE
# The global router marks the nets of a cell that is resized or moved while
# it routes incrementally, and routes again those whose pins changed gcells.
# So each changed cell is set back as it was routed, and changed again once
# the incremental route has started.
proc set_cell {inst master location orient} {
  if {[[$inst getMaster] getName] ne $master && ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "eco route: [$inst getName] cannot take $master"
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
}

foreach change $changed {
  set_cell [lindex $change 0] {*}[lindex $change 1]
}
set_signal_layers
set_global_route_adjustments
global_route -start_incremental -allow_congestion
set resized 0
set rerouted [dict create]
foreach change $changed {
  lassign $change inst before after
  set_cell $inst {*}$after
  if {[lindex $before 0] ne [lindex $after 0]} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
# The swapped masters can have other pin shapes, so no old wire is kept.
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

set started [clock seconds]
route_in_detail $build_dir/final_drc.rpt $build_dir/final_antenna.txt
set minutes [expr {([clock seconds] - $started) / 60.0}]
set violations [detailed_route_num_drvs]

# SUMMARY
set handle [open $build_dir/eco_rerouted.txt w]
foreach name [lsort [dict keys $rerouted]] {
  puts $handle $name
}
close $handle
summary [format "eco route: %d nets rerouted (list in eco_rerouted.txt), %d cells resized, %d moved, detailed route %.1f min, violations %d" \
  [dict size $rerouted] $resized [expr {[llength $changed] - $resized}] $minutes $violations]
if {$violations > 0} {
  error "eco route: $violations routing violations left, listed in final_drc.rpt"
}

# OUTPUTS
# As the full route writes them: the database, the DEF if asked for, and the
# SPEF extracted once the database is written.
set output_db $build_dir/$::env(ROUTE_OUT)
write_db $output_db
if {[info exists ::env(ROUTE_DEF)]} {
  write_def $build_dir/$::env(ROUTE_DEF)
}
write_extracted_parasitics [file rootname $output_db].spef
