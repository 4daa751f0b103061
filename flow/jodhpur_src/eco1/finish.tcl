source flow/jodhpur_src/setup.tcl
read_db $build/$::env(INPUT).odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# ANTENNAS
# Rerouted nets can break the antenna rule again. A diode goes into a free
# site with every other cell locked, so that no released cell moves.
set statuses [dict create]
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/eco1_antenna_drc.rpt -save_guide_updates -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

# DATABASE, LAYOUT AND NETLIST
global_connect
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
