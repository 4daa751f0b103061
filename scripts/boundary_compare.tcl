if {[catch {
  source [file dirname [info script]]/timing_setup.tcl

  set view $::env(CHECK_VIEW)
  set count $::env(CHECK_COUNT)
  set groups {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(CHECK_GROUP)} {
      lappend groups [get_full_name $cell]
    }
  }
  if {[llength $groups] == 0} {
    error "no instance of $::env(CHECK_GROUP)"
  }
  proc on_group {name} {
    global groups
    foreach group $groups {
      if {[string first $group/ $name] == 0} {
        return 1
      }
    }
    return 0
  }
  proc find_object {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin ne "" ? $pin : [get_ports $name]}]
  }

  # ABSTRACT VIEW
  # The worst paths through the data pins of the partition models, clock pins
  # left out. Each is kept with the boundary pins that it crosses. A path is
  # one endpoint, so an output pin that fans out can appear more than once.
  if {$view eq "abstract"} {
    set boundary [dict create]
    foreach group $groups {
      foreach pin [get_pins -of_objects [get_cells $group]] {
        if {[llength [get_property $pin clocks]] == 0} {
          dict set boundary [get_full_name $pin] 1
        }
      }
    }
    set list [open $::env(CHECK_PATHS) w]
    foreach {check delay} {setup max hold min} {
      set found {}
      foreach path [find_timing_paths -through [get_pins [dict keys $boundary]] -path_delay $delay -group_path_count $count] {
        set crossed {}
        foreach point [get_property $path points] {
          set name [get_full_name [get_property $point pin]]
          if {[dict exists $boundary $name] && $name ni $crossed} {
            lappend crossed $name
          }
        }
        lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] $crossed]
      }
      if {[llength $found] == 0} {
        error "no $check path through the partition pins"
      }
      foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
        lassign $entry slack start end crossed
        puts $list [join [list $check $start $end [join $crossed " "] $slack] \t]
      }
    }
    close $list

    # The port budgets are resolved here, against the top's own registers,
    # and the flat session reads them so. Resolved there, they would also
    # count the partitions' registers and move every port path.
    write_sdc -no_timestamp -digits 4 $::env(CHECK_RESOLVED_SDC)
    puts "boundary_compare: abstract [llength $groups] partitions, [dict size $boundary] data pins"
  }

  # FLAT VIEW
  # The same paths, matched by their boundary pins, which are hierarchical
  # pins here, and by their start and end where those lie outside the
  # partitions.
  if {$view eq "flat"} {
    set source [open $::env(CHECK_PATHS)]
    set list [open $::env(CHECK_RESULT) w]
    foreach line [split [string trim [read $source]] \n] {
      lassign [split $line \t] check start end crossed slack
      set arguments [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1]
      if {![on_group $start]} {
        lappend arguments -from [find_object $start]
      }
      foreach name [split $crossed " "] {
        lappend arguments -through [get_pins $name]
      }
      if {![on_group $end]} {
        lappend arguments -to [find_object $end]
      }
      set flat none
      set flat_end none
      foreach path [find_timing_paths {*}$arguments] {
        if {$flat eq "none" || [get_property $path slack] < $flat} {
          set flat [get_property $path slack]
          set flat_end [get_full_name [get_property $path endpoint]]
        }
      }
      puts $list [join [list $check $start $end $crossed $slack $flat $flat_end] \t]
    }
    close $source
    close $list
    puts "boundary_compare: flat [llength $groups] partitions"
  }
} message]} {
  puts "boundary_compare: ERROR $message"
  exit 2
}
