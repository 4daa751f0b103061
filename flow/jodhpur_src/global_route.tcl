source flow/jodhpur_src/setup.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc flow/jodhpur_src/func.sdc

# ROUTING LAYERS
# Signals reach TopMetal1, clocks keep to Metal4 and above. Crowded Metal2
# and Metal3 slow the detailed router, so they are derated most.
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so a net that crosses
# its edge is not judged by the router. A diode goes beside every partition
# input and beside every gate that a partition drives. A hit input comes
# from its port buffer over 10 um of Metal2 and gets none.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode partition_antenna_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "straw_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[string match hit_data* [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 8.0]}]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "partition antenna diodes: $diodes"
detailed_placement
check_placement -verbose
global_connect

# GLOBAL ROUTE
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
# Routed wires are longer than placement's estimate, so slew, capacitance,
# setup and hold are repaired again on the global route. The uplink data
# are left to the single-corner session after the tree.
set_false_path -to [get_ports uplink_data*]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
check_placement -verbose
global_connect
check_antennas -report_file $build/reports/antenna_global.rpt

# REPORTS
estimate_parasitics -global_routing
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "timing func %s setup %.3f ns hold %.3f ns (global route)" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build/reports/global_route_hold.rpt
save_image -width 1600 $build/reports/global_route.png

write_db $build/route_global.odb
