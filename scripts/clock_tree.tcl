if {[catch {
  source [file dirname [info script]]/timing_setup.tcl

  set mode $::env(CHECK_MODE)
  set judge_tree $::env(CHECK_JUDGE_TREE)
  set latency_limit $::env(CHECK_LATENCY_NS)
  set skew_limit $::env(CHECK_SKEW_NS)
  set misses 0

  # SINKS AND TREE PINS
  # Register and macro clock pins are the sinks, grouped by clock. Every pin
  # that a clock reaches belongs to the tree, clock gates included.
  set sinks [dict create]
  set tree_pins {}
  foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
      continue
    }
    lappend tree_pins $pin
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell]} {
      continue
    }
    foreach clock $clocks {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  if {[dict size $sinks] == 0} {
    error "no clocked register or macro pin found"
  }

  # CLOCK GENERATORS
  # A register that launches a generated clock (the clk_up divider) is a
  # through pin of that clock's tree, as tree builders count it: it has to
  # lead the other registers of its master by its own clock-to-output and the
  # generated clock's tree. Its arrival is reported, and its master's skew
  # is taken over the other registers. The generated clock's registers keep
  # their own skew and insertion checks.
  set generators {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    # Back from the clock's source pin through buffers to the register. A
    # clock generated on a port is forwarded, not divided.
    foreach pin [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      for {set depth 0} {$depth < 8} {incr depth} {
        if {[get_property $pin direction] ne "output"} {
          set net [get_nets -quiet -of_objects $pin]
          if {$net eq ""} {
            break
          }
          set pin [get_pins -quiet -of_objects $net -filter "direction==output"]
          if {[llength $pin] != 1} {
            break
          }
        }
        set cell [get_cells -of_objects $pin]
        set clock_pins [get_pins -of_objects $cell -filter "is_register_clock==1"]
        if {[llength $clock_pins] == 1} {
          lappend generators [get_full_name $clock_pins]
          break
        }
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} {
          break
        }
        set pin $inputs
      }
    }
  }
  set generators [lsort -unique $generators]

  # INSERTION DELAY AND SKEW
  # Rising-edge arrivals under the late derate, from the clock's source port.
  dict for {clock pins} $sinks {
    set latest -1e9
    set earliest 1e9
    set counted 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no arrival at [get_full_name $pin]"
      }
      if {[get_full_name $pin] in $generators} {
        puts [format "clock_tree: %s %s %s clock generator %s arrival %.3f ns, left out of the skew" \
          $mode $corner $clock [get_full_name $pin] $arrival]
        continue
      }
      incr counted
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "clock_tree: %s %s %s sinks %d insertion %.3f ns at %s skew %.3f ns to %s" \
      $mode $corner $clock $counted $latest $latest_pin $skew $earliest_pin]
    if {$judge_tree && $latest > $latency_limit} {
      puts [format "clock_tree: FAIL %s %s %s insertion %.3f ns over %.3f ns" $mode $corner $clock $latest $latency_limit]
      incr misses
    }
    if {$judge_tree && $skew > $skew_limit} {
      puts [format "clock_tree: FAIL %s %s %s skew %.3f ns over %.3f ns" $mode $corner $clock $skew $skew_limit]
      incr misses
    }
  }

  # CLOCK GATES
  # Each gate's clock pin arrival against the registers behind it, and the
  # registers that no gate drives, so that the balance of the gated
  # branches can be read. Only registers straight on a gate's output net or
  # behind its buffers count as behind it.
  set gated_sinks [dict create]
  foreach pin [get_pins -hierarchical */GCLK] {
    set gate [get_full_name [get_cells -of_objects $pin]]
    set nets [list [get_nets -quiet -of_objects $pin]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock] && ![string match *lgcp* [get_property $cell ref_name]]} {
          dict lappend gated_sinks $gate [get_full_name $load]
          continue
        }
        if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [string match sg13g2_inv_* [get_property $cell ref_name]]} {
          lappend nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
      }
    }
  }
  set behind_gates [dict create]
  foreach name [concat {*}[dict values $gated_sinks]] {
    dict set behind_gates $name 1
  }
  dict for {clock pins} $sinks {
    set free {}
    foreach pin $pins {
      if {![dict exists $behind_gates [get_full_name $pin]]} {
        lappend free [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $free] > 0 && [dict size $gated_sinks] > 0} {
      puts [format "clock_tree: %s %s %s free registers %d arrival %.3f to %.3f ns" \
        $mode $corner $clock [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
    }
  }
  dict for {gate names} $gated_sinks {
    set arrivals [lmap name $names {get_property [get_pins $name] arrival_max_rise}]
    set gate_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    puts [format "clock_tree: %s %s gate %s clock pin %.3f ns, registers %d arrival %.3f to %.3f ns" \
      $mode $corner $gate $gate_arrival [llength $names] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }

  # CLOCK PATH SLEW
  if {[dict size $clock_path_slew] > 0} {
    set checked 0
    set worst [dict create]
    foreach pin $tree_pins {
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $clock_path_slew $name]} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          error "no slew at [get_full_name $pin]"
        }
        incr checked
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
          dict set worst $name [list $slew [get_full_name $pin]]
        }
        set limit [dict get $clock_path_slew $name]
        if {$slew > $limit} {
          puts [format "clock_tree: FAIL %s %s %s slew %.3f ns at %s over %.3f ns" \
            $mode $corner $name $slew [get_full_name $pin] $limit]
          incr misses
        }
      }
    }
    if {$checked == 0} {
      error "the SDC limits clock path slew but no clock net pin was found"
    }
    dict for {name entry} $worst {
      puts [format "clock_tree: %s %s %s worst clock path slew %.3f ns at %s, limit %.3f ns" \
        $mode $corner $name {*}$entry [dict get $clock_path_slew $name]]
    }
  } else {
    puts "clock_tree: $mode $corner the SDC sets no clock path slew limit"
  }

  puts "clock_tree: $mode $corner misses $misses"
  set status [expr {$misses > 0}]
} message]} {
  puts "clock_tree: ERROR $message"
  exit 2
}
exit $status
