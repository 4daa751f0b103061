# CLOCK ARRIVALS
# Rising arrivals under the late derate at the current corner's scene, split
# into the top's registers, SRAM clock pins, partition pins and clock gates.
# A partition pin also gets the partition's own insertion delay from its
# Liberty view.
proc group_insertion {corner pin} {
  global group_views
  set source [open $group_views/straw_group_$corner.lib]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  set at [string first max_clock_tree_path $text $start]
  regexp {values\("([0-9.eE+-]+)"\)} [string range $text $at [expr {$at + 300}]] -> value
  return $value
}

proc clock_arrivals {corner} {
  set rows [dict create]
  foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name $clocks]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "straw_group"} {
      set kind partition
      set arrival [expr {$arrival + [group_insertion $corner [get_property $pin lib_pin_name]]}]
    } elseif {[string match RM_* $master]} {
      set kind sram
    } else {
      set kind register
    }
    dict lappend rows "$clock $kind" [list $arrival [get_full_name $pin]]
  }
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set pin [get_pins [get_full_name $gate]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      dict lappend rows "[get_name $clocks] gate" [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  foreach key [lsort [dict keys $rows]] {
    set entries [lsort -real -index 0 [dict get $rows $key]]
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    puts [format "arrival %-22s %5d pins  min %6.3f  mean %6.3f  max %6.3f  (%s)" $key [llength $entries] \
      [lindex $entries 0 0] [expr {$sum / [llength $entries]}] [lindex $entries end 0] [lindex $entries end 1]]
  }
}
