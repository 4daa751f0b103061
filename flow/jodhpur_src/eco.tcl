source flow/jodhpur_src/setup.tcl
set mode $::env(MODE)
read_db $build/$::env(INPUT).odb
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc flow/jodhpur_src/$mode.sdc
set block [ord::get_db_block]

if {[info exists ::env(ANTENNA)]} {
  # ANTENNAS
  # Rerouted long nets can break the antenna rule again.
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/reports/eco_drc.rpt -save_guide_updates -verbose 1
    incr rounds
  }
  check_antennas -report_file $build/reports/antenna_eco.rpt
  check_placement -verbose

  # NAMES
  # Delay cells put in front of a tap inside the frame buffer's hierarchy got
  # names that mix escaped and plain brackets, which SPEF readers take for
  # different nets. They and their nets get plain names.
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\\[" $name] >= 0 && [regexp {[^\\]\[} $name]} {
      $object rename [regsub -all {[^A-Za-z0-9_]+} $name _]
      incr renamed
    }
  }
  puts "cells and nets renamed: $renamed"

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
  exit
}

# PARASITICS
# Extracted as sign-off does it: nominal rules, its via resistances, and
# the same SPEF for every corner. Extraction rewrites the routed wires in a
# form the detailed router rejects (DRT-1010), so it runs in a session of its
# own that writes nothing else.
if {[info exists ::env(EXTRACT)]} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build/$::env(INPUT).spef
  exit
}
set spef $build/[expr {[info exists ::env(SPEF)] ? $::env(SPEF) : $::env(INPUT)}].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Each session logs its figures in a report of its own.
set log_access w
proc report_state {label} {
  global corners mode build log_access
  set log [open $build/reports/$::env(OUTPUT).rpt $log_access]
  set log_access a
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
  close $log
}
if {$mode eq "func"} {
  set_false_path -to [get_ports uplink_data*]
}
report_state before

# SNAPSHOT
proc cell_state {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}
proc net_pins {} {
  global block
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return $nets
}

# INCREMENTAL GLOBAL ROUTE
remove_fillers
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental -allow_congestion
set cells_before [cell_state]
set nets_before [net_pins]

# CLOCK BALANCE
# The first round holds each partition pin and each tap's cluster to its
# target on the extracted clock nets. New nets have no parasitics until the
# next round extracts them. Later rounds leave the clock nets alone: a second
# round of delay cells on the wide trunk nets stopped the detailed router on
# them (DRT-0206).
if {$mode eq "func" && $::env(INPUT) eq "route"} {
  source flow/jodhpur_src/clock_report.tcl
  source flow/jodhpur_src/balance.tcl
  proc estimate_clock_parasitics {} {}
  puts "CLOCKS BEFORE"
  clock_arrivals slow
  set taps [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {_tap[0-9]*$} $name] && ![string match *divider_tap* $name]} {
      set clock [get_name [get_property [get_pins [lindex [tap_sinks $name] 0]] clocks]]
      dict lappend taps $clock $name
    }
  }
  # The estimate that the tree was balanced on is gone, and each round adds
  # cells only where a group lags its target by more than 0.1 ns, so that the
  # rounds settle instead of chasing the last picosecond.
  set balance_tolerance 0.1
  puts "tap delay cells added: [balance_taps $taps slow]"
}

# REPAIR
# Pin swaps are left out, because a swapped pin keeps its old wire and no
# net would be marked for rerouting. The uplink data stay with their own
# single-corner repair from the tree stage, since two corners in one session
# give the forwarded uplink_clk a latency that mixes them.
#
# New nets have no extracted parasitics, so a long wire buffered at its
# driver looks mended. The design is repaired a second time on placement's
# estimate, and the extraction is read back for timing.
#
# Shift hold misses sit on the configuration handshake, whose data paths are
# bounded in func by a max delay that repair in this mode does not see. Each
# gets delay cells in front of its own endpoint only.
if {$mode eq "func"} {
  repair_design
  estimate_parasitics -placement
  repair_design
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -skip_pin_swap
} else {
  set delays 0
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0.05] {
    get_full_name [$path pin]
  }]
  # An output port takes its delay cell at its driver.
  foreach pin $endpoints {
    set port [get_ports -quiet $pin]
    if {$port ne ""} {
      set endpoint $port
      set box [[$block findBTerm $pin] getBBox]
    } else {
      set endpoint [get_pins $pin]
      set box [[sta::sta_to_db_pin $endpoint] getBBox]
    }
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set count 0} {$count < 4} {incr count} {
      set slack [[lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
      if {$slack >= 0.05e-9} {
        break
      }
      if {$port ne ""} {
        insert_buffer -net [[[$block findBTerm $pin] getNet] getName] -buffer_cell sg13g2_dlygate4sd3_1 \
          -location $location -buffer_name shift_hold_$delays -net_name shift_hold_$delays
      } else {
        insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
          -buffer_name shift_hold_$delays -net_name shift_hold_$delays
      }
      incr delays
    }
  }
  puts "shift hold delay cells: $delays"
}

# LEGALIZATION
# Untouched cells are locked, so that only new and resized cells move.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
# Every net with a new, resized or moved cell on it, or with a changed pin
# count, loses its detailed wire and is routed again.
set stale {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set stale [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set stale [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set stale $name $net
  }
}
set added [llength [lmap inst $changed_cells {expr {[dict exists $cells_before [$inst getName]] ? [continue] : 1}}]]
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set line [format "%s eco %s: %d cells added, %d resized, %d removed, %d nets to reroute" $::env(OUTPUT) $mode \
  $added [expr {[llength $changed_cells] - $added}] $removed [dict size $stale]]
puts $line
set log [open $build/reports/$::env(OUTPUT).rpt a]
puts $log $line
close $log
dict for {name net} $stale {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco_$mode.rpt

report_state repaired
write_db $build/$::env(OUTPUT).odb
if {![info exists ::env(FINISH)]} {
  exit
}

# DETAILED ROUTE
# Antenna repair follows in a session of its own. In this one the router
# stops on the incremental global route's guides (DRT-0352).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $build/reports/eco_drc.rpt -save_guide_updates -verbose 1

write_db $build/$::env(FINISH).odb
