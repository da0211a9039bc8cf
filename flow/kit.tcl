set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# CORNERS
# Timing is reported at the slow corner and hold is repaired at the fast one.
# A stage may load fewer corners by setting kit_corners first.
set corners {slow fast}
if {[info exists ::kit_corners]} {
  set corners $::kit_corners
}
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners {*}$corners
# The standard cells are timed with the Liberty of the flow's platform for
# this kit, which the sign-off reads. The kit's libs.ref copy is a later
# revision (0.1.4 against 0.1.3), about 1.5% slower per cell: on run R6's
# worst path it read 0.12 ns less setup slack than the sign-off did.
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner $corners {
  read_liberty -corner $corner $cell_liberty/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $macro_corner $corner].lib
  }
}

# CELLS KEPT OUT OF REPAIR
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# PARASITICS
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# WIRE CAPACITANCE BY CORNER
# The sign-off extracts with the kit's rules at nominal, as the flow does,
# and times the slow corner with the capacitance scaled by 1.12 and the fast
# corner by 0.88 (the C_UNIT of its corner SPEF files). The flow did not:
# flow/final_report.tcl read +0.002 ns of setup on run R7's final database,
# where the sign-off read -0.039 ns, and with the scaled files the same
# database read 0.23 ns less setup at the slow corner. Estimates and the
# extracted files are scaled alike, so that repair meets what the sign-off
# times.
set corner_capacitance {slow 1.12 fast 0.88}
set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set wire_models [read $handle]
close $handle
foreach corner $corners {
  set scale [dict get $corner_capacitance $corner]
  set models 0
  foreach line [split $wire_models \n] {
    if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> head r c]} {
      {*}$head -corner $corner -resistance $r -capacitance [expr {$c * $scale}]
      incr models
    }
  }
  if {$models < 7} {
    error "kit: $models layer and wire models read from setRC.tcl, 7 expected"
  }
}

# An extracted SPEF at nominal, rewritten for a corner with the capacitance
# unit scaled as the sign-off does; returns the corner's file.
proc corner_spef {spef corner} {
  set scaled [file rootname $spef]_$corner.spef
  set in [open $spef]
  set out [open $scaled w]
  set done 0
  while {!$done && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * [dict get $::corner_capacitance $corner]}] $unit"
      set done 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$done} {
    error "kit: no *C_UNIT line in $spef"
  }
  return $scaled
}
set_thread_count $::env(THREADS)
