source flow/setup.tcl
read_db $build/global_route.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# FILL
# Plain fill only. The kit's decap cells break M1.b beside some cells, and
# fill placed ahead of the router stays clean.
filler_placement $fill_cells
check_placement
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/logs/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
# A diode needs room, so the fill is taken out around each repair and put
# back before the router runs again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -output_maze $build/logs/route_maze.log \
    -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/route_antennas.rpt
check_placement

write_db $build/route.odb
