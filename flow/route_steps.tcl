# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, TopMetal1 belongs to the grid and
# TopMetal2 to the chip. Crowding Metal2 slows detailed routing most, so it
# gives up the most capacity in global routing.
proc set_signal_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Releases 1.0 to 1.2 route globally with CUGR, which found the detours
# around their second macro row that FastRoute left as overflow. Release
# 2.0 uses FastRoute (GLOBAL_ROUTER=fastroute): on its plan CUGR reported
# 651 to 1,579 overflows and detours that cost 2.4 ns of setup, where
# FastRoute found no overflow and 1 mm less wire (trials, Runs).
proc global_route_design {} {
  if {[info exists ::env(GLOBAL_ROUTER)] && $::env(GLOBAL_ROUTER) eq "fastroute"} {
    global_route -allow_congestion -verbose
  } else {
    global_route -use_cugr -allow_congestion -verbose
  }
}

proc set_global_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# EXTRACTED PARASITICS
# Extraction rewrites every signal wire of the session into paths from its
# driver, and the router reads a database written after it with diagonal and
# wrong-layer segments (DRT-1010 at macro pins and ports). So a stage
# extracts only after writing its database, and the next stage reads the
# SPEF. Taken straight from the extraction, slow-corner setup read +1.84 ns
# where the written SPEF gave -1.18 ns and sign-off -1.51 ns, so timing
# always reads the file, once for each corner.
proc write_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

# DETAILED ROUTE, ANTENNAS AND FILL
# Signals reach the cells' Metal1 pins through vias. Diodes added after
# routing cost one more pass of the router over their nets, for at most two
# rounds. Plain fill only: the kit's decap cells break M1.b beside some
# cells.
proc route_in_detail {drc_report antenna_report} {
  set_signal_layers
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  set antenna_rounds 0
  while {[check_antennas -report_file $antenna_report] && $antenna_rounds < 2} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $drc_report -verbose 1
    incr antenna_rounds
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}
