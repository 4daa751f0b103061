if {[catch {
  source [file dirname [info script]]/timing_setup.tcl

  set limit_pct $::env(CHECK_LIMIT_PCT)
  set block [ord::get_db_block]

  # HOLD BUFFERS
  # Matched by name below the module path against a list of patterns, one
  # for each kind of session that inserts them, unless the flow lists them.
  set hold_names [dict create]
  if {[info exists ::env(CHECK_HOLD_LIST)] && $::env(CHECK_HOLD_LIST) ne ""} {
    set list_file [open $::env(CHECK_HOLD_LIST)]
    foreach name [split [read $list_file] \n] {
      if {[string trim $name] ne ""} {
        dict set hold_names [string trim $name] 1
      }
    }
    close $list_file
  }
  set patterns $::env(CHECK_HOLD_PATTERN)
  if {[llength $patterns] == 0} {
    error "no hold buffer pattern"
  }
  set by_pattern [dict create]
  foreach pattern $patterns {
    dict set by_pattern $pattern {0 0.0}
  }

  # AREAS
  # Fill, decap and tap cells and hardened blocks are left out of the
  # standard-cell area.
  set cell_area 0.0
  set hold_area 0.0
  set hold_insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]] || [string match *tap* [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set leaf [lindex [split [$inst getName] /] end]
    set matched [expr {[dict exists $hold_names [$inst getName]] ? "list" : ""}]
    foreach pattern $patterns {
      if {$matched eq "" && [string match $pattern $leaf]} {
        set matched $pattern
      }
    }
    if {$matched ne ""} {
      set hold_area [expr {$hold_area + $area}]
      lappend hold_insts $inst
      if {$matched ne "list"} {
        lassign [dict get $by_pattern $matched] count sum
        dict set by_pattern $matched [list [incr count] [expr {$sum + $area}]]
      }
    }
  }
  if {$cell_area == 0.0} {
    error "no standard cells in the database"
  }

  # UNNAMED DELAY CELLS
  # A delay cell on a data net that no pattern matches was inserted by a
  # session that this check does not know, so the count would be short.
  # Delay cells in the clock trees balance skew and are left out.
  set unmatched {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [lsearch -exact $hold_insts $inst] >= 0} {
      continue
    }
    set output [sta::find_pin [$inst getName]/X]
    if {$output eq "NULL" || [llength [get_property $output clocks]] == 0} {
      lappend unmatched [$inst getName]
    }
  }

  if {[dict size $hold_names] > 0 && [dict size $hold_names] != [llength $hold_insts]} {
    error "the hold buffer list names [dict size $hold_names] cells, [llength $hold_insts] are in the database"
  }

  # PATH ENDS
  # Each buffer is followed through other buffers to the pins that it feeds
  # and back to the pin that drives it.
  proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
  }
  proc signal_pins {inst io} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {($io eq "in" && [$iterm isInputSignal]) || ($io eq "out" && [$iterm isOutputSignal])} {
        lappend pins $iterm
      }
    }
    return $pins
  }
  proc sinks {inst} {
    set found {}
    foreach out [signal_pins $inst out] {
      foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          lappend found {*}[sinks $load]
        } else {
          lappend found $iterm
        }
      }
      foreach bterm [[$out getNet] getBTerms] {
        lappend found $bterm
      }
    }
    return $found
  }
  proc source_of {inst} {
    set net [[lindex [signal_pins $inst in] 0] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[is_buffer [$iterm getInst]]} {
          return [source_of [$iterm getInst]]
        }
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    return NULL
  }
  proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
      return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  proc bus_name {name} {
    regsub {\[[0-9]+\]$} $name {[*]} bus
    return $bus
  }

  # SCAN HOPS
  # A hop ends on a flop's shift input (SCD), a partition's scan input or a
  # scan output port. Each end is named by what it is and, for a flop, by
  # the clocks that reach it in the mode of the SDC, so that hops between
  # the clk_bx and clk_core trees stand apart.
  proc flop_name {inst} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [term_name $iterm]]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        set clocks {}
        foreach clock [get_property $pin clocks] {
          lappend clocks [get_name $clock]
        }
        return [expr {[llength $clocks] ? "[join [lsort -unique $clocks] +] flop" : "unclocked flop"}]
      }
    }
    return [[$inst getMaster] getName]
  }
  proc end_name {term} {
    if {$term eq "NULL"} {
      return none
    }
    if {[string match *dbBTerm* $term]} {
      return "port [bus_name [$term getName]]"
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[[$inst getMaster] getName] [bus_name [[$term getMTerm] getName]]"
    }
    return [flop_name $inst]
  }
  proc shift_input {term} {
    if {[string match *dbBTerm* $term]} {
      return [string match scan_out* [$term getName]]
    }
    set pin [[$term getMTerm] getName]
    if {[[[$term getInst] getMaster] isBlock]} {
      return [string match scan_in* $pin]
    }
    return [expr {$pin eq "SCD"}]
  }

  # ATTRIBUTION
  # Each table keeps a count and an area a key. A buffer whose chain feeds
  # several macro pins or hops is counted under each of them.
  proc add_buffer {table_name key area} {
    upvar 1 $table_name table
    if {![dict exists $table $key]} {
      dict set table $key {0 0.0}
    }
    lassign [dict get $table $key] count sum
    dict set table $key [list [incr count] [expr {$sum + $area}]]
  }

  set by_pair [dict create]
  set by_macro [dict create]
  set by_hop [dict create]
  set report [open $::env(CHECK_REPORT) w]
  puts $report "buffer\tcell\tarea_um2\tlaunch\tcapture\tsource\tsinks"
  foreach inst $hold_insts {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set input [lindex [signal_pins $inst in] 0]
    if {$input eq ""} {
      error "hold buffer [$inst getName] has no connected input"
    }
    set source [source_of $inst]
    set ends [sinks $inst]

    set launch untimed
    set capture untimed
    set paths [find_timing_paths -through [get_pins [term_name $input]] -path_delay min -group_path_count 1]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      set launch [expr {[get_property $path startpoint_clock] eq "NULL" ? "none" : [get_name [get_property $path startpoint_clock]]}]
      set capture [expr {[get_property $path endpoint_clock] eq "NULL" ? "none" : [get_name [get_property $path endpoint_clock]]}]
    }
    add_buffer by_pair "$launch -> $capture" $area

    set macro_pins {}
    set hops {}
    foreach term $ends {
      if {[string match *dbITerm* $term] && [[[$term getInst] getMaster] isBlock]} {
        lappend macro_pins "[[[$term getInst] getMaster] getName]/[bus_name [[$term getMTerm] getName]]"
      }
      if {[shift_input $term]} {
        lappend hops "[end_name $source] -> [end_name $term]"
      }
    }
    foreach key [lsort -unique $macro_pins] {
      add_buffer by_macro $key $area
    }
    foreach key [lsort -unique $hops] {
      add_buffer by_hop $key $area
    }

    set source_name [expr {$source eq "NULL" ? "none" : [term_name $source]}]
    set sink_names {}
    foreach term $ends {
      lappend sink_names [term_name $term]
    }
    puts $report [format "%s\t%s\t%.2f\t%s\t%s\t%s\t%s" [$inst getName] [$master getName] $area $launch $capture $source_name [join $sink_names ,]]
  }
  close $report

  # REPORT
  # The same lines go to the log and to the summary that the hand-off keeps.
  set share [expr {100.0 * $hold_area / $cell_area}]
  set lines {}
  lappend lines [format "%d buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
    [llength $hold_insts] $hold_area $cell_area $share $limit_pct]
  foreach {title table} [list "name pattern" $by_pattern "domain pair (launch -> capture)" $by_pair "macro pin (SRAM and partition inputs)" $by_macro \
      "scan hop (source -> shift input)" $by_hop] {
    lappend lines ""
    lappend lines [format "%-64s %8s %10s %8s" "by $title" buffers area_um2 share_%]
    if {[dict size $table] == 0} {
      lappend lines [format "%-64s %8d %10.1f %8.2f" none 0 0.0 0.0]
    }
    foreach key [lsort [dict keys $table]] {
      lassign [dict get $table $key] count area
      lappend lines [format "%-64s %8d %10.1f %8.2f" $key $count $area [expr {100.0 * $area / $cell_area}]]
    }
  }
  set status [expr {$share > $limit_pct || [llength $unmatched] > 0}]
  if {$share > $limit_pct} {
    lappend lines "" [format "FAIL %.2f%% over %.1f%%" $share $limit_pct]
  }
  if {[llength $unmatched] > 0} {
    lappend lines "" "FAIL [llength $unmatched] delay cells on data nets match no pattern ($patterns), first [lrange $unmatched 0 4]"
  }

  set summary [open $::env(CHECK_SUMMARY) w]
  puts $summary "# Generated by scripts/hold_buffers.sh from [file tail $::env(CHECK_ODB)] of [$block getName]"
  puts $summary "# with [file tail $::env(CHECK_SDC)] at the $::env(CHECK_CORNER) corner."
  foreach line $lines {
    puts $summary $line
    puts "hold_buffers: $line"
  }
  close $summary
} message]} {
  puts "hold_buffers: ERROR $message"
  exit 2
}
exit $status
