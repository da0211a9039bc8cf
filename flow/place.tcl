set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/pdn.odb
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/pin_cells.tcl
set report_prefix $build_dir/place
file delete $report_prefix.summary.txt
set failures {}

# CONSTRAINTS
# A name in the SDC that matches nothing only warns, so the warnings are
# caught and counted as failures.
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "sdc: $line"
  }
}

# GLOBAL PLACEMENT
# Timing-driven placement is left off: with scan flops it stalls on this kit.
# The pins placed at the floorplan knew no cells, and the dac_* bus then
# ran along the die's east margin to its registers, so a first pass without
# them places the cells, the pins take the slots nearest their cells, and the
# second pass places around the pins.
# The registers at the SRAM pins are set beside their pins before the
# second pass (flow/macro_registers.tcl) and held there through it.
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source $flow_dir/pins.tcl
source $flow_dir/macro_registers.tcl
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1
release_macro_registers

# PASSAGES HELD FREE
# Release 2.0's passages are narrower than 1.x's, so once global placement
# has spread the cells, each soft blockage becomes a hard one, and
# legalization and repair keep every cell out of it.
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
  set soft_blockages {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft_blockages $blockage
    }
  }
  foreach blockage $soft_blockages {
    set box [$blockage getBBox]
    odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbBlockage_destroy $blockage
  }
}

# TIE CELLS
# Synthesis leaves one tie cell for each constant value, whose net then spans
# the die; each group of loads gets a tie cell of its own beside it.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 2 $library/$tie
}

# HIGH-FANOUT REGISTERS BEFORE REPAIR
set fanout_drivers [register_fanouts 8]

# REGISTER CLONING
source $flow_dir/clone.tcl

# SCAN CHAINS
source $flow_dir/stitch.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, placed and routed with the
# rest. Added after routing (routed run R1e), the dac_data[67] buffer, an
# sg13g2_buf_1, was routed to its pin over 370 fF of wire and broke its
# capacitance and slew limits.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
place_port_buffers_at_pins

# MACRO OUTPUT BUFFERS
# A macro output may drive 64 fF. The placer sets a capture register near
# its other loads, and in routed run R1e coefficient macro 1 drove A_DOUT[20]
# over some 260 um to its register, 72 fF. An output whose farthest load lies
# more than 150 um away gets a buffer just outside the macro's pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] - px py
    set farthest 0
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lassign [$load getAvgXY] - x y
        set farthest [expr {max($farthest, abs($x - $px) + abs($y - $py))}]
      }
    }
    if {$farthest <= 150 * $dbu} {
      continue
    }
    if {[$inst getOrient] eq "MX"} {
      set y [expr {[$box yMax] + 12 * $dbu}]
    } else {
      set y [expr {[$box yMin] - 16 * $dbu}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [expr {$px / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_output_buffer_$macro_output_buffers
    incr macro_output_buffers
  }
}
summary "macro output buffers: $macro_output_buffers"
summary "macro input buffers: [buffer_far_macro_inputs macro_input_buffer]"

# SPARE CELLS
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source $flow_dir/spares.tcl
}

# ELECTRICAL REPAIR
# The kit's slew limit of 2.5 ns lets repair leave a small buffer on a long
# wire, which cost over a nanosecond on the read record, so the flow repairs
# to a tighter limit of its own.
# Repair leaves a net under case analysis alone, so scan_en is freed while
# its 3,400 scan flops and clock gates get their buffer tree.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
summary "port buffers: farthest from its pin [farthest_port_buffer]"

# TIE CELLS AT THE MACRO PINS
# Each later legalization pushed cells aside by the pin edges, and in run
# R14 the tie cell of A_BIST_DIN[41] on coefficient macro 0 drifted from
# 41 um to 151 um above the edge. Tie cells that drive a macro pin stay
# where this placement leaves them.
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
  set held_ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    set net [[$inst findITerm [expr {[$inst findITerm L_LO] ne "NULL" ? "L_LO" : "L_HI"}]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        incr held_ties
        break
      }
    }
  }
  summary "tie cells held at macro pins: $held_ties"
}

# CHECKS
# The flow stops here on an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
sta::redirect_string_begin
check_placement -verbose
set placement_messages [sta::redirect_string_end]
if {[regexp -nocase {error|violation} $placement_messages]} {
  lappend failures "placement: [string trim $placement_messages]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
  lappend failures "constraints: [lrange [split $setup_messages \n] 0 20]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getOrient] ni {R0 MX} || $x % $grid || $y % $grid || ![$inst isFixed]} {
    lappend failures "macro: [$inst getName] at ($x $y) [$inst getOrient] is not legal"
  }
}
foreach a $macros {
  foreach b $macros {
    set p [$a getBBox]
    set q [$b getBBox]
    if {$a ne $b && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      lappend failures "macro: [$a getName] overlaps [$b getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid $message"
  }
}

# TIMING AT THE SLOW CORNER
write_db $build_dir/place_unchecked.odb
estimate_parasitics -placement
report_timing_summary place
report_stages
report_fanouts $fanout_drivers
report_design_area >> $report_prefix.summary.txt
summary "scan chains: [llength $chains], lengths [lmap chain $chains {llength $chain}]"

# CLONE LIST
# Slack before cloning is the trial repair's, after cloning the repaired
# placement's, worst over the copies.
set handle [open $build_dir/clone.txt w]
puts $handle "fanout above $clone_fanout, placed slack below $clone_margin ns"
puts $handle [format "%-44s %6s %10s %7s %-14s %10s" register fanout placed_ns copies loads after_ns]
foreach entry $clone_candidates {
  lassign $entry name loads slack
  if {[dict exists $cloned $name]} {
    set after [tcl::mathfunc::min {*}[lmap copy [dict get $cloned $name copies] {get_property [get_pins "$copy/Q"] slack_max}]]
    puts $handle [format "%-44s %6d %10.3f %7d %-14s %10.3f" $name $loads $slack \
      [llength [dict get $cloned $name copies]] [join [dict get $cloned $name groups] /] $after]
  } else {
    puts $handle [format "%-44s %6d %10.3f %7s %-14s %10s" $name $loads $slack - kept -]
  }
}
close $handle
summary "cloned registers: [dict size $cloned]"

if {$failures ne ""} {
  foreach failure $failures {
    summary "FAIL $failure"
  }
  exit 1
}
summary "place checks passed"
write_verilog $build_dir/place.v
write_db $build_dir/place.odb
