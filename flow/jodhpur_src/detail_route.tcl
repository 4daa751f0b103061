source flow/jodhpur_src/setup.tcl
source flow/jodhpur_src/route_again.tcl
read_db $build/route_global.odb
source $platform/setRC.tcl

# FILL
# Plain fill cells go in before detailed routing. Decap cells break M1.b on
# this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# A diode needs room, so the fill is taken out around each repair and put
# back before the router runs again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  set before [placed_cells]
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -diode_only
  legalize_new $before
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_again $build/reports/route_drc.rpt
  incr rounds
}
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

write_db $build/route.odb
