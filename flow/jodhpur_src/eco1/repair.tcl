source flow/jodhpur_src/setup.tcl
set mode $::env(MODE)
read_db $build/$::env(INPUT).odb
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc flow/jodhpur_src/$mode.sdc
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/$::env(SPEF)_$corner.spef
}

# Each session logs its figures in a report of its own.
set log [open $build/reports/$::env(OUTPUT).rpt w]
proc report_state {label} {
  global corners mode log
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set line [format "%s %s %s %s setup %.3f ns hold %.3f ns" $::env(OUTPUT) $label $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    puts $line
    puts $log $line
  }
  set line [format "%s %s %s slew misses %d capacitance misses %d" $::env(OUTPUT) $label $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  puts $log $line
}
report_state before

# RELEASED CELLS
# Repair may add cells but must not size, move or remove a cell of the
# release.
set handle [open $build/reports/added_cells.txt]
set added [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set added $name 1
}
close $handle
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental -allow_congestion

# A resized cell's nets are estimated again by the last method set. With
# global routes loaded that method rebuilt trees from the incremental
# routes and stopped on a net that they did not reach (RSZ-0074), so the
# placement estimate is set and the extraction read back over it.
proc refresh_parasitics {} {
  global corners build
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/$::env(SPEF)_$corner.spef
  }
}
refresh_parasitics

# REPAIR
# The uplink data are judged with the fast corner alone in the release flow,
# and the ECO does not touch their paths. In shift only the new chain hops
# can miss hold.
source flow/jodhpur_src/eco1/repair_new.tcl
# The setup margin covers the new wires that the round's own sizing changes,
# which read up to 0.4 ns shorter on the estimate than once routed.
if {$mode eq "func"} {
  set_false_path -to [get_ports uplink_data*]
  repair_new_logic $added 0.3 0.08
} else {
  repair_new_logic $added 0.05 0.05
}
report_state repaired

# LEGALIZATION
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}
check_placement -verbose

# STALE WIRES
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    lappend new_cells $inst
  }
}
set stale [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set stale [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]])} {
    dict set stale $name $net
  }
}
dict for {name net} $stale {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set line "$::env(OUTPUT) $mode: [llength $new_cells] cells added or changed, [dict size $stale] nets to route"
puts $line
puts $log $line

# The added cells join the list, so that later sessions leave them free.
set handle [open $build/reports/added_cells.txt a]
foreach inst $new_cells {
  if {![dict exists $added [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle

global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_$::env(OUTPUT).rpt
close $log
write_db $build/$::env(OUTPUT).odb
if {![info exists ::env(FINISH)]} {
  exit
}

# DETAILED ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $build/reports/$::env(FINISH)_drc.rpt -save_guide_updates -verbose 1
write_db $build/$::env(FINISH).odb
