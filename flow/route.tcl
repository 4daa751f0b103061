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

# ANTENNA MARGIN
# The kit's deck, read with a diode or driver joined only from its own
# layer, judges some gates well above check_antennas. On an SRAM input it
# also counts the macro's Metal2 behind the pin (13 um2 on an address pin),
# and read 202.5 of 200 where the router read 73.6. repair_antennas takes
# no ratio margin on a detailed route, so a diode is put beside every gate
# pin above 90% of a limit and every SRAM input above 25%, and its net is
# routed again.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set block [ord::get_db_block]
set rounds 0
while {$rounds < 3} {
  check_antennas -verbose -report_file $build/reports/antenna_ratios_$rounds.rpt
  set report [open $build/reports/antenna_ratios_$rounds.rpt]
  set near [dict create]
  set ratio 0.0
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    regexp {^Net: (.*)$} $line -> net_name
    regexp {ratio: +([0-9.]+)$} $line -> ratio
    if {[regexp {^Pin: +(\S+) \((\S+)\)$} $line -> pin_name master]} {
      set share [expr {[string match RM_* $master] ? 0.25 : 0.9}]
    }
    if {[regexp {^Required ratio: +([0-9.]+) } $line -> limit] && $limit > 0 && $ratio > $share * $limit} {
      dict set near $pin_name $net_name
    }
  }
  close $report
  puts "antenna margin round $rounds: [dict size $near] gate pins near a limit"
  if {[dict size $near] == 0} {
    break
  }

  # Diodes
  remove_fillers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental -allow_congestion
  set nets {}
  dict for {pin_name net_name} $near {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna margin: $pin_name or $net_name is not in the database"
    }
    set box [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getBBox]
    set cell [odb::dbInst_create $block $diode antenna_margin_${rounds}_[llength $nets]]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend nets $net
    puts "antenna margin diode beside $pin_name on $net_name"
  }
  detailed_placement

  # Reroute
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -output_maze $build/logs/route_maze.log \
    -save_guide_updates \
    -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/route_antennas.rpt
check_placement

write_db $build/route.odb
