set flow_dir [file dirname [info script]]
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set design coconut_dcu

# One corner per session, because with two loaded write_timing_model gives
# the fast model the slow corner's clock-to-output.
if {$step ne "abstract"} {
  set ::kit_corners [list $step]
}
read_db $::env(VIEWS_DB)
source $flow_dir/kit.tcl

# The database counts as routed once its signal nets carry detailed wires.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {$step eq "abstract"} {
  read_sdc $::env(SDC_FUNC)
} else {
  # The copy has no set_driving_cell. write_timing_model would otherwise put
  # the input buffer's delay into every arc from a port, clock ports included.
  read_sdc $::env(VIEWS_SDC)
}
set_propagated_clock [all_clocks]

# PHYSICAL AND LOGICAL VIEWS
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  # Fill cells have supply pins only and stay out of the netlists.
  set fill_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 && ![$master isBlock]} {
        lappend fill_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_masters $views_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_masters $views_dir/${design}_power.v
  write_sdc -no_timestamp $views_dir/$design.sdc
  puts "views: LEF, netlists and SDC written from $::env(VIEWS_DB)"
  exit
}

# PARASITICS
# The kit's extraction rules hold one RC model, so both corners' SPEF come
# from the same wire model and differ only in name.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $views_dir/${design}_$step.spef
  file delete $design.totCap
  read_spef -corner $step $views_dir/${design}_$step.spef
  set parasitics "extracted"
} else {
  # Only for trials before detailed routing: no SPEF, and the model rests on
  # the global router's estimate.
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
}

# TIMING MODEL
# The chip's tree drives our clock ports, so the model starts at the port
# with no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$step -cell_name $design $views_dir/${design}_$step.lib

# CLOCK LATENCY AT THE PORTS
# Mean arrival at the registers, for the chip's tree to allow for.
set handle [open $views_dir/clock_latency_$step.txt w]
foreach clock {clk cfg_clk} {
  puts $handle [format "%s %s %.3f ns" $step $clock [mean_clock_arrival $clock]]
}
close $handle
puts "views: $step Liberty written from $::env(VIEWS_DB) with $parasitics parasitics"
