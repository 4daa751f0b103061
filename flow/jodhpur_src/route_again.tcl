# DETAILED ROUTE AFTER A CHANGE
# After antenna diodes or an ECO the router works from the routed layout.
# Its guide-tile pass, the fourth, stalled on this top more than once: on
# the build of commit feeb9ed it sat 30 minutes at half of that pass, with
# 94 shorts left by the first three passes and 8 GB and climbing. Run again
# from the same layout, the first three passes moved none of the 94. With
# the wires of every net that they named taken out, one full run routed
# them clean in a minute.
#
# So the first three passes run alone. If the router's report still holds a
# violation, the wires of the nets that it names (the supplies apart) are
# destroyed, their guides kept, and the router runs in full. Every call in a
# session names its end iteration, since the router keeps the last one.
proc route_again {report args} {
  set block [ord::get_db_block]
  file delete -force $report
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 2 {*}$args
  if {![file exists $report]} {
    error "route_again: the router wrote no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all {violation type} $text]
  puts "route_again: $violations violations after three passes"
  if {$violations == 0} {
    return
  }
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  set destroyed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route_again: the router's report names net $name, which the layout does not hold"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  # The router keeps its last end iteration for the rest of the session, so
  # the full run names the default of 64 again.
  puts "route_again: wires of $destroyed nets destroyed, routing in full"
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 64 {*}$args
}

# NEW CELLS ONLY
# repair_antennas legalizes after each of its iterations, and on the clean
# build that moved every cell of the top (20,029) while its diodes went in,
# so that the router had to mend the nets of moved cells as well and was
# left with over 1,700 violations. Every placed cell is locked while the
# script runs, so that only the new cells move.
proc with_cells_held {script} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 $script
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "with_cells_held: [llength $locked] cells held in place"
}

# Cells placed by the script itself, such as margin diodes, are legalized
# with every cell that stood before them held.
proc placed_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc legalize_new {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalize_new: [llength $locked] cells held in place"
}

# ROUTE AGAIN FROM THE GUIDES
# After antenna diodes, every signal wire is destroyed, the guides kept, and
# the layout is routed as at first: a first detailed route of the top has
# always ended clean, where a repair of the routed layout did not.
proc route_from_guides {report args} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "route_from_guides: wires of $destroyed nets destroyed"
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 64 {*}$args
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  return $net
}
