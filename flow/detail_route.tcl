set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
read_db $build_dir/route.odb
set kit_corners slow
source $flow_dir/kit.tcl

# DETAILED ROUTE
# Signals keep to Metal2 to Metal5 as in global routing, and reach the
# cells' Metal1 pins through vias.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build_dir/routed_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes added now cost one more pass of the router over their nets.
set antenna_rounds 0
while {[check_antennas -report_file $build_dir/routed_antenna.txt] && $antenna_rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $build_dir/routed_drc.rpt -verbose 1
  incr antenna_rounds
}

# FILL
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build_dir/routed.odb
