source flow/jodhpur_src/setup.tcl
read_db $build/place.odb
source $platform/setRC.tcl
read_sdc flow/jodhpur_src/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1

# Clock nets are kept on Metal4 and above, so the trunks run east to west on
# Metal5 and are estimated on it.
set_wire_rc -clock -layer Metal5

set block [ord::get_db_block]
set groups [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "straw_group" ? [$inst getName] : [continue]}
}]]
proc root_net {mux} {
  return [get_name [get_nets -of_objects [get_pins $mux/X]]]
}
set core_root [root_net u_clock_control/u_clk_core_mux/u_mux]
set bx_root [root_net u_clock_control/u_clk_bx_mux/u_mux]
set up_root [root_net u_clock_control/u_clk_up_mux/u_mux]

# HIT INPUTS
# Placement buffers every input port, and with no rows in the strip under
# the partitions each hit buffer ended up in the band above them, so that
# every hit net crossed its partition twice on TopMetal1 alone. The buffers
# are taken out again and each hit port drives its partition pin over 11 um
# of Metal2. The partition's own input cell stands right at that pin.
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match hit_data* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set buffered [[$inst findITerm X] getNet]
    foreach load [$buffered getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $port_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered
    incr removed
  }
}
puts "hit input buffers removed: $removed"

# SCAN CONTROLS
# scan_enable and scan_mode are held constant in both modes, so placement
# left their fanout of several thousand alone. They are buffered here with
# the case analysis lifted.
unset_case_analysis [get_ports {scan_enable scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
detailed_placement

# PARTITION TRUNKS
# Each partition clock pin is reached from its root mux by an H trunk along
# the band just above the partitions: a head buffer at the mux, and for each
# partition a buffer at the middle of its half, which drives the pin. The
# west and east halves mirror each other about the block's centre, so that
# every pin sees the same stages and the same wire length. The trunk is
# built from the pins upwards, each insert_buffer taking its loads off the
# root net. Two stages are the fewest that keep the clk_bx trunk inside its
# 1.0 ns.
set trunk_y 540.0
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]
set pin_x {}
foreach group $groups {
  set box [[[$block findInst $group] findITerm clk_core] getBBox]
  lappend pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set west_mid [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east_mid [expr {2 * $centre - $west_mid}]
lassign [[$block findInst u_clock_control/u_clk_core_mux/u_mux] getLocation] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]

proc stage {net loads x y name {cell sg13g2_buf_16}} {
  set inst [insert_buffer -net $net -load_pins $loads -buffer_cell $cell \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out]
  return [get_full_name $inst]
}

proc trunk {clock root_net pin} {
  global groups west_mid east_mid root_x root_y trunk_y
  set mid_inputs {}
  foreach index {0 1 2 3} mid [list $west_mid $west_mid $east_mid $east_mid] {
    lappend mid_inputs [stage $root_net [lindex $groups $index]/$pin $mid $trunk_y ${clock}_trunk_g$index]/A
  }
  stage $root_net $mid_inputs $root_x $root_y ${clock}_trunk_head
}

trunk clk_core $core_root clk_core
trunk clk_bx $bx_root clk_bx

# TOP TREES
# The top's own sinks hang on a head buffer of their own, which is later
# delayed to meet the partitions' registers. The clk_up divider is clocked
# from a tap of its own at the root, ahead of the other clk_core registers,
# because its clock-to-output and the clk_up mux come on top of the clk_up
# tree.
set divider_tap [stage $core_root [list u_clock_control/clk_up_divider\$_DFF_P_/CLK] $root_x $root_y clk_core_divider_tap sg13g2_buf_4]
set heads [dict create]
foreach {clock net} [list clk_core $core_root clk_bx $bx_root clk_up $up_root] {
  set loads [lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {get_full_name $pin}]
  set loads [lsearch -all -inline -not -glob $loads *_trunk_head*]
  set loads [lsearch -all -inline -not -glob $loads *clk_core_divider_tap*]
  dict set heads $clock [stage $net $loads $root_x $root_y ${clock}_top_head sg13g2_buf_8]
}
detailed_placement

# New cells and nets get plain names, since brackets and dots in a flat
# name do not survive the trip through Verilog and SPEF.
proc safe_name {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

# SRAM CLOCK PINS
# The tree builder gives the frame buffer's clock pins a tree of their own
# over 3 mm, whose last wire reached a slew of 3.3 ns once routed. The pins
# are taken off before the tree and hung on it afterwards.
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_*"] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {$name ni {A_CLK B_CLK}} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lappend sram_clocks [list [get_full_name $pin] [$net getName]]
  $iterm disconnect
}

# LEAF TREES
# Liberty allows a fanout of 8, clocks included. The heads are buf_8, which
# is left out of the tree's buffer list, because the tree builder skips a
# net whose driver is one of its own buffers.
set top_nets [lmap head [dict values $heads] {get_name [get_nets -of_objects [get_pins $head/X]]}]
clock_tree_synthesis -clk_nets $top_nets \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none
detailed_placement

# Each SRAM clock pin gets a buf_8 right under it, fed from the nearest
# branch buffer of its tree. A leaf buffer already has its 8 loads.
foreach entry $sram_clocks {
  lassign $entry pin head_net
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match *leaf* $name] || [string first $head_net $name] < 0} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no branch buffer of $head_net for $pin"
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [safe_name $pin]_driver]
  $driver setLocation $x [expr {$y - [ord::microns_to_dbu 25.0]}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect [[$best findITerm X] getNet]
  set net [odb::dbNet_create $block [safe_name $pin]_clock]
  [$driver findITerm X] connect $net
  $iterm connect $net
}
global_connect
detailed_placement

# The tree builder moves each head to the middle of its sinks, up to 1 mm
# from the mux. A buf_8 at the root drives the wire out to it, so that the
# mux keeps a small load of its own.
foreach clock {clk_core clk_bx clk_up} {
  set head [dict get $heads $clock]
  set net [get_name [get_nets -of_objects [get_pins $head/A]]]
  dict set heads $clock [stage $net [list $head/A] $root_x $root_y ${clock}_top_root sg13g2_buf_8]
}
detailed_placement

set ::clock_tree_built 1
read_sdc flow/jodhpur_src/func.sdc
estimate_parasitics -placement
source flow/jodhpur_src/clock_report.tcl
puts "BEFORE BALANCING"
clock_arrivals slow

# BALANCING
# Every target is taken at the slow corner. The top's registers of each
# clock meet the mean of the partitions' registers (pin arrival plus the
# partition's own insertion from its view), clk_up meets the top's clk_core
# registers, and the frame buffer's clock pins stand 0.25 ns ahead of the
# registers of their clock. Delay cells go in front of the head buffer or the pin, so that the
# clk_up delay also holds in shift mode.
proc mean_arrival {pins {corner slow}} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq "straw_group"} {
      set arrival [expr {$arrival + [group_insertion $corner [get_property [get_pins $pin] lib_pin_name]]}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc delay_to {load pins target name {at {}}} {
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set tolerance 0.05
  set level 0
  set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$at ne ""} {
    lassign $at x y
  }
  set added 0
  while {$added < 16} {
    set mean [mean_arrival $pins]
    if {$mean > $target - $tolerance} {
      break
    }
    set inst [insert_buffer -load_pins [list $load] -buffer_cell [lindex $cells $level] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay]
    incr added
    estimate_parasitics -placement
    while {[mean_arrival $pins] > $target + $tolerance && $level < [llength $cells] - 1} {
      incr level
      replace_cell $inst [lindex $cells $level]
      estimate_parasitics -placement
    }
  }
  puts [format "delay %-28s %2d cells, mean %.3f ns against %.3f ns" $name $added [mean_arrival $pins] $target]
}

proc sinks {clock kind} {
  set pins {}
  foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock] || [get_property $pin clocks] eq ""
        || [get_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set is_kind [expr {$master eq "straw_group" ? "partition" : [string match RM_* $master] ? "sram" : "register"}]
    if {$is_kind eq $kind && ![string match *clk_up_divider* [get_full_name $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# clk_up comes through the divider and cannot be made earlier, so the top's
# clk_core registers wait for it where it is late.
set root [list $root_x $root_y]
set bx_target [mean_arrival [sinks clk_bx partition]]
delay_to [dict get $heads clk_bx]/A [sinks clk_bx register] $bx_target clk_bx_top $root
set core_target [expr {max([mean_arrival [sinks clk_core partition]], [mean_arrival [sinks clk_up register]] - 0.15)}]
delay_to [dict get $heads clk_core]/A [sinks clk_core register] $core_target clk_core_top $root
set core_target [mean_arrival [sinks clk_core register]]
delay_to [dict get $heads clk_up]/A [sinks clk_up register] $core_target clk_up_top $root

# The forwarded uplink_clk leaves on its own buffer, which is delayed past
# the clk_up registers. In shift mode the port sees scan_clk without the
# divider, and it must not change before the mean scan_clk arrival.
set forward [get_full_name [get_pins -of_objects [get_nets uplink_clk] -filter "direction == output"]]
set forward_input [get_full_name [get_pins -of_objects [get_cells -of_objects [get_pins $forward]] -filter "direction == input"]]
delay_to $forward_input [list $forward] [expr {[mean_arrival [sinks clk_up register]] + 1.2}] uplink_clk
foreach pin [sinks clk_core sram] {
  delay_to $pin [list $pin] [expr {$core_target - 0.25}] [safe_name [lindex [split $pin /] 1]]_write
}
set up_target [mean_arrival [sinks clk_up register]]
foreach pin [sinks clk_up sram] {
  delay_to $pin [list $pin] [expr {$up_target - 0.25}] [safe_name [lindex [split $pin /] 1]]_read
}
detailed_placement
estimate_parasitics -placement
puts "AFTER BALANCING"
clock_arrivals slow
write_db $build/cts_tree.odb
report_clock_latency > $build/reports/cts_latency.rpt
