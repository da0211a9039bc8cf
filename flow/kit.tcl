set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# CORNERS
# Timing is reported at the slow corner, hold is repaired at the fast one.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# CELLS KEPT OUT OF REPAIR
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# PARASITICS
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $::env(THREADS)
