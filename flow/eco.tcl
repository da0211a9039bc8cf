set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/routed_final.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/pin_cells.tcl
source $flow_dir/route_steps.tcl
set report_prefix $build_dir/eco
file delete $report_prefix.summary.txt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# ECO ON THE ROUTED DESIGN
# The design routed again after repair still meets a few detours. This stage
# only resizes cells, so that no net is added and every net keeps the guides
# that its wires were routed along.
read_parasitics $build_dir/routed_final.spef
report_timing_summary before_eco

remove_fillers

# Cells are resized here by the database alone: the resizer's own moves call
# on a global route, which this session has not run, and crashed it (signal
# 11 in GlobalRouter::addDirtyNet, from a pin swap and from a resize).
set db [ord::get_db]
proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isFixed] || ![regexp {^(sg13g2_.*)_([0-9]+)$} $master - stem size]} {
    return 0
  }
  foreach stronger {2 4 8 16} {
    if {$stronger > $size && [set next [$::db findMaster ${stem}_$stronger]] ne "NULL"} {
      $inst swapMaster $next
      return 1
    }
  }
  return 0
}

# SLEW: the driver of a pin over 0.55 ns at the slow corner takes the next
# stronger cell of its kind, where the pin is an SRAM input (0.595 ns allowed;
# sign-off found two table macro inputs at 0.633 and 0.599 ns after an ECO
# that held only the flow's 0.6 ns) or nears the kit's 2.5 ns. Taken on every
# pin over 0.55 ns, the pass upsized 76 drivers in run R4b that no limit
# needed. Away from the SRAM pins, a swap that leaves the cell, or the cells
# that drive it, below 0.2 ns of setup slack and below their slack before is
# undone.
proc watched_slack {cell} {
  set worst 1e30
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set_max_transition 0.55 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set slew_report [sta::redirect_string_end]
set resized_for_slew 0
set undone_for_slew 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line - name slew]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set on_macro [expr {$load ne "NULL" && [[$load getMaster] isBlock]}]
  if {$slew <= 2.0 && !$on_macro} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set before [watched_slack $cell]
    if {![upsize $inst]} {
      continue
    }
    set after [watched_slack $cell]
    if {$after < $before && $after < 0.2 && !$on_macro} {
      $inst swapMaster $master
      incr undone_for_slew
    } else {
      incr resized_for_slew
    }
  }
}
summary "eco: drivers resized for slew: $resized_for_slew, swaps undone: $undone_for_slew"

# SETUP: on each path that misses 0.2 ns of setup slack at the slow corner,
# each cell whose stage takes over 0.25 ns takes the next stronger size, for
# up to eight rounds. The flow now times with the sign-off's Liberty and
# corner capacitance (flow/kit.tcl), and on run R7's final database it read
# the sign-off's setup slack (-0.04 ns); R7's ECO, on the old timing, had
# stopped at +0.055 ns with four rounds at most, and the route after it took
# another 0.05 ns. A swap that lowers the slack through the cell or its drivers is
# undone and not tried again: in run R4b a long-wire buffer on the set
# loader's enable path grew from sg13g2_buf_2 to sg13g2_buf_16 over the
# rounds, its input slowed the o21ai_1 before it, and setup went from +0.165
# to +0.036 ns.
set resized_for_setup 0
set undone_for_setup 0
set kept_size [dict create]

# With ECO_ROUTE=incremental the resized cells keep their routes, so a
# second pass follows on each path below 0.1 ns, with stages over 0.15 ns.
# In run R15 the first pass left -0.086 ns on a path of the evaluator's
# first level whose last 1.2 ns were five sg13g2_buf_2 on one long wire,
# and on the same database the second pass gave +0.173 ns.
set setup_passes {{0.2 0.25 8}}
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"} {
  lappend setup_passes {0.1 0.15 8}
}
foreach pass $setup_passes {
  lassign $pass slack_limit stage_limit rounds
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_limit]
    set chosen [dict create]
    foreach path $paths {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > $stage_limit} {
          set cell [get_cells -of_objects $pin]
          set inst [$block findInst [get_full_name $cell]]
          if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $kept_size [$inst getName]]} {
            dict set chosen [$inst getName] [list $inst $cell]
          }
        }
        set previous $arrival
      }
    }
    set count 0
    dict for {name entry} $chosen {
      lassign $entry inst cell
      set master [$inst getMaster]
      set before [watched_slack $cell]
      if {![upsize $inst]} {
        continue
      }
      if {[watched_slack $cell] < $before} {
        $inst swapMaster $master
        dict set kept_size $name 1
        incr undone_for_setup
      } else {
        incr count
      }
    }
    incr resized_for_setup $count
    if {$count == 0} {
      break
    }
  }
}
summary "eco: cells resized for setup: $resized_for_setup, swaps undone: $undone_for_setup"
report_timing_summary resized
legalize_holding_port_buffers
check_placement
global_connect

# The resized design is routed again in detail by final_route.tcl.
write_db $build_dir/eco.odb
