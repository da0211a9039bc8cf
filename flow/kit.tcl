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
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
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
set_thread_count $::env(THREADS)
