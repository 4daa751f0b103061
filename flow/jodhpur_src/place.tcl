source flow/setup.tcl
read_db $build/place_global.odb
source $platform/setRC.tcl
source flow/jodhpur_src/wire_rc.tcl
read_sdc flow/jodhpur_src/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
source flow/jodhpur_src/port_buffers.tcl
repair_design
detailed_placement
optimize_mirroring

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build/reports/place_setup.rpt
report_cell_usage

set cells 0
set cell_area 0.0
set counts [dict create buffers 0 ties 0 flops 0 gates 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob [$master getName] {
    sg13g2_buf_* {dict incr counts buffers}
    sg13g2_tie* {dict incr counts ties}
    sg13g2_*df* {dict incr counts flops}
    sg13g2_slgcp* {dict incr counts gates}
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [open $build/reports/place_summary.rpt w]
puts $summary "setup wns slow:   [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow max]}]] ns"
puts $summary "setup tns slow:   [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]] ns"
puts $summary "hold wns fast:    [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]] ns (ideal clocks)"
puts $summary "cells:            $cells"
dict for {kind count} $counts {
  puts $summary "  [format %-15s $kind:] $count"
}
puts $summary "cell area:        [format %.0f $cell_area] um2"
puts $summary "utilization:      [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows"
close $summary

save_image -width 1600 $build/reports/place.png

write_db $build/place.odb
