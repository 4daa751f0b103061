source flow/jodhpur_src/setup.tcl
source flow/jodhpur_src/route_again.tcl
set mode $::env(MODE)
read_db $build/$::env(INPUT).odb
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc flow/jodhpur_src/$mode.sdc
set block [ord::get_db_block]

if {[info exists ::env(ANTENNA)]} {
  # ANTENNAS
  # Rerouted long nets can break the antenna rule again, and the router's
  # check reads less than the kit's deck does. The deck takes gate areas
  # from the layout and joins a driver only from the layer that reaches it:
  # it marked a scan hop that check_antennas put at 199.5 of 200. On an SRAM
  # input it also counts the metal inside the macro (13 um2 of Metal2 on an
  # address pin), and read 202.5 where check_antennas read 74. So every gate
  # pin above 90% of a limit, and every SRAM input above 25%, gets a diode
  # beside it, and its net is routed again. repair_antennas ignores its ratio
  # margin on a detailed route, so the diodes are placed here. The LEF gives
  # the limit without a diffusion term, so a diode does not lower what
  # check_antennas reads: a pin with a diode within 20 um is left alone,
  # since a third round of diodes beside the same pins stalled the detailed
  # router.
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set rounds 0
  while {$rounds < 3} {
    check_antennas -verbose -report_file $build/reports/antenna_ratios.rpt
    set report [open $build/reports/antenna_ratios.rpt]
    set near [dict create]
    set ratio 0.0
    while {[gets $report line] >= 0} {
      set line [string trim $line]
      regexp {^Net: (.*)$} $line -> net_name
      regexp {ratio: +([0-9.]+)$} $line -> ratio
      if {[regexp {^Pin: +(\S+) \((\S+)\)$} $line -> pin_name master]} {
        set share [expr {[string match RM_* $master] ? 0.25 : 0.9}]
      }
      if {[regexp {^Required ratio: +([0-9.]+) } $line -> limit] && $limit > 0 && $ratio > $share * $limit} {
        dict set near $pin_name $net_name
      }
    }
    close $report
    # A partition's output is driven from inside its abstract, which gives
    # check_antennas no driver, so a gate that the repair sessions put on
    # such a net has no diode: the stricter deck read 260.2 on a fanout
    # buffer of group_data[48] on Metal4 (top_route_09). In the first round
    # every gate on a partition output gets one, unless it has a diode
    # within 20 um already.
    if {$rounds == 0} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "straw_group"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
              dict set near [[$load getInst] getName]/[[$load getMTerm] getName] [$net getName]
            }
          }
        }
      }
    }
    dict for {pin_name net_name} $near {
      lassign [[$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]] getLocation] x y
      foreach iterm [[$block findNet $net_name] getITerms] {
        lassign [[$iterm getInst] getLocation] diode_x diode_y
        if {[[$iterm getInst] getMaster] eq $diode && abs($diode_x - $x) + abs($diode_y - $y) < [ord::microns_to_dbu 20.0]} {
          dict unset near $pin_name
          break
        }
      }
    }
    puts "antenna round $rounds: [dict size $near] gate pins near a limit"
    if {[dict size $near] == 0} {
      break
    }

    remove_fillers
    set before [placed_cells]
    set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
    global_route -start_incremental -allow_congestion
    set nets {}
    dict for {pin_name net_name} $near {
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      set net [$block findNet $net_name]
      set box [[$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]] getBBox]
      # A layout that has been through this session before holds these
      # names already, and dbInst_create gives no cell for a name in use.
      set index [llength $nets]
      while {[$block findInst antenna_margin_${rounds}_$index] ne "NULL"} {
        incr index 1000
      }
      set cell [odb::dbInst_create $block $diode antenna_margin_${rounds}_$index]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      lappend nets $net
      puts "antenna diode beside $pin_name"
    }
    legalize_new $before
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_again $build/reports/eco_drc.rpt -save_guide_updates
    incr rounds
  }
  # The last margin round's routes can break the rule elsewhere, so the
  # kit-rule repair runs on what is left. Both loops route only what they
  # changed: routed again in full from its guides after each round, the
  # layout of top_route_09 broke the rule on 9, 8, 9, 3 and 2 other nets
  # and ended with 2 (build t14b, runs/top_route_10.rst).
  set rounds 0
  while {[check_antennas] && $rounds < 2} {
    remove_fillers
    with_cells_held {
      repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -diode_only
      detailed_placement
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_again $build/reports/eco_drc.rpt -save_guide_updates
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
  write_spef $build/$::env(INPUT)_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build/$::env(INPUT)_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $build/$::env(INPUT)_fast.spef
  exit
}

# The slow and fast corners take the capacitance 12% over and under the
# nominal extraction, as sign-off does, so that slews are repaired at slow
# on the wire that sign-off sees.
set spef $build/[expr {[info exists ::env(SPEF)] ? $::env(SPEF) : $::env(INPUT)}]
foreach corner $corners {
  read_spef -corner $corner ${spef}_$corner.spef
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
set uplink [info exists ::env(UPLINK)]
if {$mode eq "func" && !$uplink} {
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

# CLOCK FANOUT
set size_only [info exists ::env(SIZE_ONLY)]
# The last round leaves the trees alone (BALANCE=0). Its delay cells would
# be timed on estimated wire until the next extraction, after which nothing
# repairs hold: in a clean build, the third round's cells on a clk_bx tap
# drove 42 fF each, and the scan hop from the trigger FIFO into the
# configuration registers missed hold by 0.061 ns at slow in sign-off,
# where this session had read +0.27 ns.
set balance [expr {$mode eq "func" && ![info exists ::env(UPLINK)] && !$size_only
  && !([info exists ::env(BALANCE)] && $::env(BALANCE) eq "0")}]
if {$balance} {
  source flow/jodhpur_src/balance.tcl
  split_clock_fanout 8
}

# CLOCK BALANCE
# Each round holds each partition pin, each tap's cluster and each clock
# gate to its target on the extracted clock nets. New nets have no
# parasitics until the next round extracts them, and a delay cell that the
# legalizer moved away from its tap drove up to 30 fF of routed wire: the
# first round of the gated top put the trigger FIFO's gated registers
# 0.8 ns late that way. The second round sheds such cells again.
if {$balance} {
  source flow/jodhpur_src/clock_report.tcl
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
  set ::balance_shed 0
  puts "tap delay cells added: [balance_taps $taps slow]"
}

# REPAIR
# Pin swaps are left out, because a swapped pin keeps its old wire and no
# net would be marked for rerouting. The uplink data get a session of their
# own after shift, with the fast corner alone, since two corners in one
# session give the forwarded uplink_clk a latency that mixes them, and a
# shift hold cell on uplink_clk moves their window in func. Their outputs
# have over 5 ns of setup slack at slow, so delay cells at the port drivers
# serve.
#
# New nets have no extracted parasitics, so a long wire buffered at its
# driver looks mended. The design is repaired a second time on placement's
# estimate, and the extraction is read back for timing.
#
# Shift hold misses sit on the configuration handshake, whose data paths are
# bounded in func by a max delay that repair in this mode does not see. Each
# gets delay cells in front of its own endpoint only.
if {$uplink} {
  set hold_target 0.1e-9
  set prefix uplink_hold
  # find_timing_paths takes its slack in ns: given the target in seconds,
  # it listed only the misses, and endpoints between 0 and 0.1 ns were left
  # out (one read -0.005 ns in sign-off).
  set endpoints [lmap path [find_timing_paths -path_delay min -to [get_ports uplink_data*] -group_path_count 100 \
    -endpoint_path_count 1 -slack_max [expr {$hold_target * 1e9}]] {
    get_full_name [$path pin]
  }]
} elseif {$size_only} {
  # SIZING ON THE LAST ROUND'S EXTRACTION
  # Each round's repair times the nets that it changes on estimates, and the
  # shift and uplink sessions add delay cells after it, so a round's last
  # setup figure is not what its routed layout gives. A last session reads
  # the extraction of the last round and only resizes cells on the paths
  # that still lack 0.1 ns of setup: no cell is added, so no new net needs
  # a route, and the clock trees are left alone.
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal

  # CAPACITANCE ON THE EXTRACTION
  # The rounds' repair judges a net's load on its estimate, and the
  # antenna session after this one adds diodes, which count as load: a
  # receive FIFO's write pointer flop drove 301.2 fF against its 300 fF
  # limit at slow in sign-off. A driver loaded past 90% of its Liberty
  # limit here takes the next drive strength of its own kind. The limits
  # are read from the slow view; a design limit of 0.2 pF only lists the
  # pins to look at, with their load.
  set limits [dict create]
  set source [open $platform/lib/sg13g2_stdcell_[dict get $cell_views slow].lib]
  set cell_name ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell_name]} {
      continue
    }
    if {$cell_name ne "" && ![dict exists $limits $cell_name]
        && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell_name $value
    }
  }
  close $source
  set_max_capacitance 0.2 [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_capacitance 1000 [current_design]
  set upsized 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name load]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $limits $master] || $load <= 0.9 * [dict get $limits $master]} {
      continue
    }
    # Clock cells keep their size: the trees are left alone.
    if {![regexp {^(.*)_([0-9]+)$} $master -> kind strength] || [string match -nocase *clk* [get_full_name $cell]]} {
      puts "capacitance at $name: $load pF, [get_full_name $cell] left as it is"
      continue
    }
    set larger {}
    foreach lib_cell [get_lib_cells -quiet */${kind}_*] {
      set candidate [get_name $lib_cell]
      set size [string range $candidate [expr {[string length $kind] + 1}] end]
      if {[string is integer -strict $size] && $size > $strength
          && [[ord::get_db] findMaster $candidate] ne "NULL"} {
        lappend larger [list $size $candidate]
      }
    }
    if {$larger eq ""} {
      puts "capacitance at $name: $load pF, no larger $kind"
      continue
    }
    set next [lindex [lsort -integer -index 0 $larger] 0 1]
    replace_cell $cell $next
    puts "capacitance at $name: $load pF against [dict get $limits $master], [get_full_name $cell] $master to $next"
    incr upsized
  }
  puts "capacitance: drivers upsized $upsized"
} elseif {$mode eq "func"} {
  repair_design
  estimate_parasitics -placement
  repair_design
  foreach corner $corners {
    read_spef -corner $corner ${spef}_$corner.spef
  }
  # Margins: the second round's estimate read +0.128 ns on the trigger FIFO
  # read path into the sequencer, which the sign-off run of the routed top
  # read at -0.058 ns and the flat check at -0.181 ns; hold at fast read
  # up to 0.05 ns worse in the flat check than here.
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin 0.12 -setup_margin 0.25 -max_buffer_percent 10 -skip_pin_swap

  # SLEW ON THE EXTRACTION
  # repair_design judges a routed net on its own estimate, and a 200 um wire
  # from a buf_1 into an SRAM address pin (limit 0.595 ns) stayed over at
  # slow. The driving buffer of each pin still over its limit is upsized.
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set pass 0} {$pass < 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set upsized 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set cell [get_cells -of_objects $driver]
      set index [lsearch -exact $sizes [get_property $cell ref_name]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        replace_cell $cell [lindex $sizes [expr {$index + 1}]]
        incr upsized
      } else {
        puts "slew at $name: driver [get_full_name $cell] not upsized"
      }
    }
    puts "slew pass $pass: drivers upsized $upsized"
    if {$upsized == 0} {
      break
    }
  }
} else {
  # SCAN CLOCK PORT
  # scan_clk feeds the three root muxes straight from its pin. It gets one
  # buffer at the pin, shared by every tree, so no hold changes.
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set term [$block findBTerm [get_full_name $port]]
      if {$term eq "NULL" || [$term getIoType] ne "INPUT" || [llength [[$term getNet] getITerms]] < 2} {
        continue
      }
      set box [$term getBBox]
      insert_buffer -net [[$term getNet] getName] -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name [get_full_name $port]_input -net_name [get_full_name $port]_input
      puts "clock port buffered: [get_full_name $port]"
    }
  }

  # The flat check read shift hold at fast up to 0.09 ns below this
  # session's figure, so the target leaves 0.12 ns.
  set hold_target 0.12e-9
  set prefix shift_hold
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0.12] {
    get_full_name [$path pin]
  }]
}
if {$uplink || $mode eq "shift"} {
  set delays 0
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
    # A shift hold cell also lies on the endpoint's functional paths, which
    # this session does not time: in top_route_07 a 0.70 ns cell in front of
    # a sequencer register, whose shift miss was 0.03 ns, took its func
    # setup slack below zero. The smallest delay cell goes in first, and a
    # larger one only where the miss is larger.
    for {set count 0} {$count < 6} {incr count} {
      set slack [[lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
      if {$slack >= $hold_target} {
        break
      }
      set cell [expr {$slack < -0.3e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      if {$port ne ""} {
        insert_buffer -net [[[$block findBTerm $pin] getNet] getName] -buffer_cell $cell \
          -location $location -buffer_name ${prefix}_$delays -net_name ${prefix}_$delays
      } else {
        insert_buffer -load_pins [list $pin] -buffer_cell $cell -location $location \
          -buffer_name ${prefix}_$delays -net_name ${prefix}_$delays
      }
      incr delays
    }
  }
  puts "$prefix delay cells: $delays"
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
route_again $build/reports/eco_drc.rpt -save_guide_updates

write_db $build/$::env(FINISH).odb
