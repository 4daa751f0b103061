source flow/jodhpur_src/setup.tcl
read_db $build/place.odb
source $platform/setRC.tcl
read_sdc flow/jodhpur_src/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1

source flow/jodhpur_src/wire_rc.tcl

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
set trunk_y [expr {[ord::dbu_to_microns [[[$block findInst [lindex $groups 0]] getBBox] yMax]] + 12.0}]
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
  set mids {}
  foreach index {0 1 2 3} mid [list $west_mid $west_mid $east_mid $east_mid] {
    lappend mids [stage $root_net [lindex $groups $index]/$pin $mid $trunk_y ${clock}_trunk_g$index]
  }
  set head [stage $root_net [lmap mid $mids {string cat $mid /A}] $root_x $root_y ${clock}_trunk_head]
  return [list $head $mids]
}

set trunks [dict create]
dict set trunks clk_core [trunk clk_core $core_root clk_core]
dict set trunks clk_bx [trunk clk_bx $bx_root clk_bx]

source flow/jodhpur_src/balance.tcl

# TOP TAPS
# The top's own sinks of each clock are cut into clusters no wider than
# 450 um along the band, and each cluster gets a tap buffer at its centre.
# A tap within 1 mm of the root hangs on the trunk's head, a farther one on
# the trunk buffer of its half, and clk_up, which has no trunk, on a head of
# its own. Every SRAM clock pin gets a tap of its own right under it. Clock
# gates are clustered the same way onto gate taps. The tree builder then
# builds each cluster's leaves and each gate's subtree, and the taps and
# gates take the delay cells that balance them. The clk_up divider is clocked from a tap of its
# own at the root, ahead of the other clk_core registers, because its
# clock-to-output and the clk_up mux come on top of the clk_up tree.
set divider_tap [stage $core_root [list u_clock_control/clk_up_divider\$_DFF_P_/CLK] $root_x $root_y clk_core_divider_tap sg13g2_buf_4]
set up_head [stage $up_root [lmap pin [get_pins -of_objects [get_nets $up_root] -filter "direction == input"] {get_full_name $pin}] \
  $root_x $root_y clk_up_head sg13g2_buf_16]

# New cells and nets get plain names, since brackets and dots in a flat
# name do not survive the trip through Verilog and SPEF.
proc safe_name {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

proc top_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "straw_group" || !([get_property $pin is_register_clock] || [is_gate_pin $pin])
        || [string match *clk_up_divider* [get_full_name $cell]]} {
      continue
    }
    lappend sinks [get_full_name $pin]
  }
  return $sinks
}

proc is_gate_pin {pin} {
  return [expr {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq "sg13g2_slgcp_1"
    && [get_property [get_pins $pin] lib_pin_name] eq "CLK"}]
}

proc is_sram_pin {pin} {
  return [string match RM_* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]
}

# Registers and clock gates get taps of their own, since a gated register
# comes a gate and a subtree later than a free one in the same cluster.
proc cluster_taps {net pins prefix} {
  set taps {}
  set cluster {}
  set start 0.0
  set index 0
  set entries [lmap pin $pins {list [lindex [pin_location $pin] 0] $pin}]
  foreach entry [concat [lsort -real -index 0 $entries] {{1e9 {}}}] {
    lassign $entry x pin
    if {[llength $cluster] > 0 && $x - $start > 450.0} {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $cluster {
        lassign [pin_location $member] member_x member_y
        set sum_x [expr {$sum_x + $member_x}]
        set sum_y [expr {$sum_y + $member_y}]
      }
      set count [llength $cluster]
      lappend taps [stage $net $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}] $prefix$index sg13g2_buf_8]
      incr index
      set cluster {}
    }
    if {[llength $cluster] == 0} {
      set start $x
    }
    lappend cluster $pin
  }
  return $taps
}

set taps [dict create]
set sram_taps {}
set up_head_net [get_name [get_nets -of_objects [get_pins $up_head/X]]]
proc output_net {inst} {
  return [get_name [get_nets -of_objects [get_pins $inst/X]]]
}
foreach {clock net parent_net} [list clk_core $core_root [output_net [lindex [dict get $trunks clk_core] 0]] \
    clk_bx $bx_root [output_net [lindex [dict get $trunks clk_bx] 0]] \
    clk_up $up_head_net $up_head_net] {
  set registers {}
  set gates {}
  foreach pin [top_sinks $net] {
    if {[is_sram_pin $pin]} {
      lassign [pin_location $pin] x y
      set name [safe_name [lindex [split $pin /] 1]]_[string tolower [get_property [get_pins $pin] lib_pin_name]]
      lappend sram_taps [stage $net [list $pin] $x [expr {$y - 25.0}] ${name}_tap sg13g2_buf_8]
      dict lappend taps $clock [lindex $sram_taps end]
    } elseif {[is_gate_pin $pin]} {
      lappend gates $pin
    } else {
      lappend registers $pin
    }
  }
  dict lappend taps $clock {*}[cluster_taps $net $registers ${clock}_tap]
  dict lappend taps $clock {*}[cluster_taps $net $gates ${clock}_gate_tap]

  # Each tap moves from the root net to its parent on the trunk.
  set far [dict create 0 {} 3 {}]
  foreach tap [dict get $taps $clock] {
    set inst [sta::sta_to_db_inst [get_cells $tap]]
    set tap_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set parent $parent_net
    set side [expr {$tap_x < $root_x ? 0 : 3}]
    if {abs($tap_x - $root_x) > 1000.0} {
      if {$clock eq "clk_up"} {
        dict lappend far $side $tap/A
      } else {
        set parent [output_net [lindex [dict get $trunks $clock] 1 $side]]
      }
    }
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets $parent]]
  }

  # clk_up has no trunk of its own, so its far taps get a branch buffer in
  # each half where the other clocks have their trunk buffers.
  dict for {side loads} $far {
    if {[llength $loads] > 0} {
      stage $parent_net $loads [expr {$side == 0 ? $west_mid : $east_mid}] $trunk_y ${clock}_trunk_g$side
    }
  }
}
detailed_placement

# LEAF TREES
# Liberty allows a fanout of 8, clocks included. The taps are buf_8, which
# is left out of the tree's buffer list, because the tree builder skips a
# net whose driver is one of its own buffers. A gate's output net gets a
# tree only when it is listed, so every gated net is.
set leaf_roots {}
dict for {clock names} $taps {
  foreach tap $names {
    if {$tap ni $sram_taps} {
      lappend leaf_roots [[[[sta::sta_to_db_inst [get_cells $tap]] findITerm X] getNet] getName]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend leaf_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "leaf trees: [llength $leaf_roots]"

# A tap whose loads share a module gets its net inside that module. The
# tree builder looks each name up as it stands in the database, escaped
# brackets included, so the names are the database's, passed as plain text.
clock_tree_synthesis -clk_nets [join $leaf_roots] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 150 -apply_ndr none
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc flow/jodhpur_src/func.sdc
estimate_parasitics -placement

# LATE GATES
# A gate whose registers lie far apart gets a long subtree, and its
# registers can arrive later than the gate tap's delay cells allow: the
# head word of receive FIFO 0 sits half at the FIFO and half at the merger,
# 1,380 um apart, and arrived 0.45 ns after the other gates of its tap.
# A gate more than 0.15 ns behind its tap's median moves to a tap of its own
# at the gate, on the gate tap's parent net, so that it takes fewer delay
# cells.
set tap_names [dict create]
dict for {clock names} $taps {
  foreach tap $names {
    dict set tap_names [[sta::sta_to_db_inst [get_cells $tap]] getName] $tap
  }
}
set gate_taps [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set gate [get_full_name $gate]
  set driver [sta::sta_to_db_inst [get_cells $gate]]
  set term [$driver findITerm CLK]
  while {![dict exists $tap_names [$driver getName]]} {
    set driver [[[$term getNet] getFirstOutput] getInst]
    set term [$driver findITerm A]
  }
  dict lappend gate_taps [dict get $tap_names [$driver getName]] [list $gate [mean_arrival [tap_sinks $gate] slow]]
}
set late 0
dict for {tap entries} $gate_taps {
  set means [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set median [lindex $means [expr {[llength $means] / 2}]]
  set parent [get_nets -of_objects [get_pins $tap/A]]
  set clock [get_name [get_property [get_pins [lindex [tap_sinks $tap] 0]] clocks]]
  foreach entry $entries {
    lassign $entry gate mean
    if {$mean < $median + 0.15} {
      continue
    }
    lassign [pin_location $gate/CLK] x y
    set name [get_full_name [insert_buffer -load_pins [list $gate/CLK] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name ${clock}_late_gate_tap$late -net_name ${clock}_late_gate_tap${late}_out]]
    disconnect_pin [get_nets -of_objects [get_pins $name/A]] [get_pins $name/A]
    connect_pin $parent [get_pins $name/A]
    dict lappend taps $clock $name
    puts [format "late gate %s: %.3f ns against a median of %.3f ns, tap %s" $gate $mean $median $name]
    incr late
  }
}
split_clock_fanout 8
detailed_placement
estimate_parasitics -placement

source flow/jodhpur_src/clock_report.tcl
puts "BEFORE BALANCING"
clock_arrivals slow

# BALANCING
set delay_cells [balance_taps $taps slow]
puts "tap delay cells: $delay_cells"

# The forwarded uplink_clk leaves on its own buffer, which is delayed past
# the clk_up registers. In shift mode the port sees scan_clk without the
# divider, and it must not change before the mean scan_clk arrival.
set forward [get_full_name [get_pins -of_objects [get_nets uplink_clk] -filter "direction == output"]]
set forward_input [get_full_name [get_pins -of_objects [get_cells -of_objects [get_pins $forward]] -filter "direction == input"]]
delay_to $forward_input [list $forward] [expr {[mean_arrival [sinks clk_up register] slow] + 1.2}] uplink_clk slow
detailed_placement
estimate_parasitics -placement
puts "AFTER BALANCING"
clock_arrivals slow
write_db $build/cts_tree.odb
report_clock_latency > $build/reports/cts_latency.rpt
