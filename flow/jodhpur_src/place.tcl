source flow/setup.tcl
read_db $build/place_global.odb
source $platform/setRC.tcl
source flow/jodhpur_src/wire_rc.tcl
read_sdc flow/jodhpur_src/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# ECO ROOM
# The ECO inserts delay cells of 8 sites and more beside their loads, with
# every other cell locked. In the build of 62574fa no gap of 8 sites was
# left within 200 um of the trigger FIFO once the repairs had filled it,
# and the legalizer put the cells 650 um away under the partitions. Every
# 50 um along each row of a unit's region, a blockage of 8 sites keeps a gap
# free until the ECO removes the blockages, shifted by 25 um on alternate
# rows.
set block [ord::get_db_block]
set room_sites 8
set room_pitch [ord::microns_to_dbu 50]
set rooms 0
foreach row [$block getRows] {
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set y0 [$row_box yMin]
  set y1 [$row_box yMax]
  set offset [expr {($y0 / ($y1 - $y0)) % 2 ? $room_pitch / 2 : 0}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$y0 < [$box yMin] || $y1 > [$box yMax]} {
        continue
      }
      set x_start [expr {max([$box xMin], [$row_box xMin]) + $offset}]
      set x_end [expr {min([$box xMax], [$row_box xMax])}]
      set x [expr {[$row_box xMin] + (($x_start - [$row_box xMin] + $site - 1) / $site) * $site}]
      while {$x + $room_sites * $site <= $x_end} {
        odb::dbBlockage_create $block $x $y0 [expr {$x + $room_sites * $site}] $y1
        incr rooms
        incr x [expr {($room_pitch / $site) * $site}]
      }
    }
  }
}
puts "eco room: $rooms blockages of $room_sites sites"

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
