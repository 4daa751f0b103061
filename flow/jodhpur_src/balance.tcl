# CLOCK BALANCING
# Targets are taken at one corner. A partition's registers arrive at its pin
# arrival plus the partition's own insertion from its view. Each partition
# pin and each tap's cluster of top registers is delayed to its clock's
# target, clk_up meets the clk_core registers, and the frame buffer's clock
# pins stand 0.25 ns ahead of the registers of their clock.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_arrival {pins corner} {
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

# The sinks below a tap or a clock gate, found through the buffers and
# gates of its tree.
proc tap_sinks {tap} {
  set sinks {}
  set inst [sta::sta_to_db_inst [get_cells $tap]]
  set nets [list [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend sinks [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  return $sinks
}

# A group within the tolerance of its target is left alone.
set balance_tolerance 0.04
# Delay cells ahead of their target are shed, except in the ECO: there,
# removing one inside the incremental global route stopped a clean build
# with GRT-0703 (a pin with no connecting segment), and the same session
# without shedding ran through (top_route_10).
set ::balance_shed 1

proc delay_to {load pins target name corner {at {}}} {
  global balance_tolerance
  # insert_buffer puts a cell into its load's module and prefixes the
  # module path again, so a name that holds the path came out doubled
  # (u_trigger_fifo/u_trigger_fifo/...), and the next session's SPEF reader
  # found no such net and timed those delay cells without their wire.
  set name [regsub -all {[^A-Za-z0-9_]+} [lindex [split $name /] end] _]
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set tolerance $balance_tolerance
  set level 0
  lassign [pin_location $load] x y
  if {$at ne ""} {
    lassign $at x y
  }
  set added 0
  set index 0

  # A group ahead of its target sheds the delay cells in front of it, the
  # nearest first, while it stays ahead. An earlier round put them there on
  # nets that had no extracted wire yet.
  while {$::balance_shed && [mean_arrival $pins $corner] > $target + $tolerance} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]]
    if {![string match *_delay* [get_full_name $driver]]} {
      break
    }
    remove_buffers [get_full_name $driver]
    incr added -1
    estimate_clock_parasitics
  }

  while {$added < 16} {
    set mean [mean_arrival $pins $corner]
    if {$mean > $target - $tolerance} {
      break
    }
    while {[get_cells -quiet ${name}_delay$index] ne ""} {
      incr index
    }
    set inst [insert_buffer -load_pins [list $load] -buffer_cell [lindex $cells $level] \
      -location [list $x $y] -buffer_name ${name}_delay$index -net_name ${name}_delay$index]
    incr added
    estimate_clock_parasitics
    while {[mean_arrival $pins $corner] > $target + $tolerance && $level < [llength $cells] - 1} {
      incr level
      replace_cell $inst [lindex $cells $level]
      estimate_clock_parasitics
    }
  }
  puts [format "delay %-34s %2d cells, mean %.3f ns against %.3f ns" $name $added [mean_arrival $pins $corner] $target]
  return $added
}

proc balance_taps {taps corner} {
  set means [dict create]
  foreach clock {clk_bx clk_core clk_up} {
    set latest 0.0
    foreach tap [dict get $taps $clock] {
      set pins [tap_sinks $tap]
      if {[llength $pins] == 0} {
        error "tap $tap has no sinks"
      }
      set sram [string match RM_* [get_property [get_cells -of_objects [get_pins [lindex $pins 0]]] ref_name]]
      dict set means $tap [list $pins $sram]
      if {!$sram} {
        set latest [expr {max($latest, [mean_arrival $pins $corner])}]
      }
    }
    dict set latest_tap $clock $latest
  }

  # Delay cells only ever add delay, so each clock's target is the latest of
  # its partitions' mean and its own clusters. clk_up follows the divider and
  # cannot come earlier, so clk_core waits for it where it is late.
  set bx_target [expr {max([mean_arrival [sinks clk_bx partition] $corner], [dict get $latest_tap clk_bx])}]
  set core_target [expr {max([mean_arrival [sinks clk_core partition] $corner], [dict get $latest_tap clk_core],
    [dict get $latest_tap clk_up] - 0.15)}]
  set up_target [expr {max($core_target, [dict get $latest_tap clk_up])}]
  puts [format "targets at %s: clk_bx %.3f ns, clk_core %.3f ns, clk_up %.3f ns" $corner $bx_target $core_target $up_target]

  set added 0
  foreach clock {clk_bx clk_core} target [list $bx_target $core_target] {
    foreach pin [sinks $clock partition] {
      lassign [pin_location $pin] x y
      incr added [delay_to $pin [list $pin] $target [regsub -all {[^A-Za-z0-9_]} $pin _] $corner [list $x [expr {$y + 10.0}]]]
    }
  }
  foreach clock {clk_bx clk_core clk_up} target [list $bx_target $core_target $up_target] {
    foreach tap [dict get $taps $clock] {
      lassign [dict get $means $tap] pins sram
      incr added [delay_to $tap/A $pins [expr {$target - ($sram ? 0.25 : 0.0)}] $tap $corner]
    }
  }

  # A gate tap is held to its target by the mean of all its gated
  # registers, so a gate whose own registers still arrive early gets delay
  # cells in front of its clock pin.
  set targets [dict create clk_bx $bx_target clk_core $core_target clk_up $up_target]
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set gate [get_full_name $gate]
    set pins [tap_sinks $gate]
    if {[llength $pins] == 0} {
      error "clock gate $gate has no sinks"
    }
    set clock [get_name [get_property [get_pins [lindex $pins 0]] clocks]]
    incr added [delay_to $gate/CLK $pins [dict get $targets $clock] [regsub -all {[^A-Za-z0-9_]+} $gate _] $corner]
  }
  return $added
}

# CLOCK FANOUT
# The tree builder can leave a buffer over the fanout limit of 8, such as a
# root that drives sixteen leaf buffers at once, and the trunk head takes
# every tap near the root. Such a buffer gets copies beside it on its own
# input net, and its loads are cut into groups of eight along their longer
# extent, so the tree keeps its depth.
proc split_clock_fanout {max_fanout} {
  set crowded {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver ne "" && [llength $loads] > $max_fanout} {
      lappend crowded [list $net $driver $loads]
    }
  }
  set copies 0
  foreach entry $crowded {
    lassign $entry net driver loads
    set inst [$driver getInst]
    set points [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$height > $width ? 2 : 1}] $points]
    set groups [expr {([llength $points] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name [$inst getName]_copy$group
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set output [odb::dbNet_create $block [$net getName]_copy$group]
      $output setSigType CLOCK
      foreach iterm [$inst getITerms] {
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
          $pin connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          $pin connect $output
        }
      }
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $output
      }
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock buffers over fanout $max_fanout: [llength $crowded], copies added: $copies"
  return $copies
}
