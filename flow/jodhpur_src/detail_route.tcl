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
# Repairing antennas on the routed layout reroutes the long nets that break
# the rule (clock trunks among them), and on the clean build the router then
# either stalled in its guide-tile pass (94 violations, 8 GB) or ended with
# shorts that 60 passes did not remove. So each pin over the rule gets a
# diode beside it, placed with every other cell held, the guides of its net
# are routed again, and the whole layout is routed again from its guides:
# a first route of the top has always ended clean. Up to two such rounds run.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set rounds 0
while {[check_antennas -report_file $build/reports/antenna_route_$rounds.rpt] && $rounds < 2} {
  set report [open $build/reports/antenna_route_$rounds.rpt]
  set over [dict create]
  set pin_name ""
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    regexp {^Net: (.*)$} $line -> net_name
    regexp {^Pin: +(\S+) \((\S+)\)$} $line -> pin_name master
    if {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set over $pin_name $net_name
    }
  }
  close $report
  if {[dict size $over] == 0} {
    error "antenna report $build/reports/antenna_route_$rounds.rpt names no pin over the rule"
  }
  remove_fillers
  set before [placed_cells]
  global_route -start_incremental -allow_congestion
  set nets [dict create]
  set count 0
  dict for {pin_name net_name} $over {
    set slash [string last / $pin_name]
    set inst [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [find_net $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin_name on $net_name, which the layout does not hold"
    }
    set box [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getBBox]
    set cell [odb::dbInst_create $block $diode_master antenna_route_${rounds}_$count]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    dict set nets $net_name $net
    incr count
  }
  puts "antenna round $rounds: $count diodes beside pins over the rule"
  legalize_new $before
  dict for {net_name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_from_guides $build/reports/route_drc.rpt -save_guide_updates
  incr rounds
}
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

write_db $build/route.odb
