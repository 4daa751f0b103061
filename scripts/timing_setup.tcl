# CORNER
# One corner a session, because a generated clock's latency mixes corners
# when several are loaded. The kit ships its SRAM views at -55 C.
set corner $::env(CHECK_CORNER)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  error "unknown corner $corner"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# CELL VIEWS
# The flow and sign-off time the standard cells on the flow platform's copy
# of the kit's Liberty (revision 0.1.3), and so do these checks by default.
# CHECK_CELL_LIBERTY=kit reads the kit's own files instead (revision 0.1.4),
# whose input pins carry capacitance ranges: with them, early paths come out
# faster and late ones slower than on the copy.
set cell_source [expr {[info exists ::env(CHECK_CELL_LIBERTY)] && $::env(CHECK_CELL_LIBERTY) ne "" ? $::env(CHECK_CELL_LIBERTY) : "flow"}]
switch -- $cell_source {
  flow { set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib }
  kit { set cell_dir $kit/sg13g2_stdcell/lib }
  default { error "CHECK_CELL_LIBERTY must be flow or kit, not $cell_source" }
}
puts "note: cell Liberty from the $cell_source copy, $cell_dir"
set liberty_files [list $cell_dir/sg13g2_stdcell_[dict get $cell_views $corner].lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend liberty_files $kit/sg13g2_sram/lib/${macro}_[dict get $memory_views $corner].lib
}
if {[info exists ::env(CHECK_LIBERTY)]} {
  lappend liberty_files {*}$::env(CHECK_LIBERTY)
}
foreach file $liberty_files {
  if {![file exists $file]} {
    error "missing Liberty file $file"
  }
  read_liberty $file
}

# DESIGN
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  if {![file exists $::env(CHECK_ODB)]} {
    error "missing database $::env(CHECK_ODB)"
  }
  read_db $::env(CHECK_ODB)
} else {
  foreach file $::env(CHECK_VERILOG) {
    if {![file exists $file]} {
      error "missing netlist $file"
    }
    read_verilog $file
  }
  link_design $::env(CHECK_TOP)
}

# PARASITICS
# An entry INSTANCE=FILE annotates a block's own SPEF below that instance.
set parasitics 0
if {[info exists ::env(CHECK_SPEF)]} {
  foreach entry $::env(CHECK_SPEF) {
    set file [lindex [split $entry =] end]
    if {![file exists $file]} {
      error "missing SPEF $file"
    }
    if {[string first = $entry] > 0} {
      read_spef -path [lindex [split $entry =] 0] $file
    } else {
      read_spef $file
    }
    incr parasitics
  }
}

# CLOCK PATH SLEW LIMITS
# OpenSTA keeps no readable copy of a -clock_path limit, so the SDC's
# command is wrapped to note each one before it is applied.
set clock_path_slew [dict create]
rename set_max_transition set_max_transition_applied
proc set_max_transition {args} {
  global clock_path_slew
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values {}
    foreach arg $args {
      if {![string match -* $arg]} {
        lappend values $arg
      }
    }
    lassign $values limit objects
    foreach object $objects {
      dict set clock_path_slew [get_name $object] $limit
    }
  }
  uplevel 1 [list set_max_transition_applied {*}$args]
}

# CONSTRAINTS
# The SDC builds its port budgets on the propagated tree once this is set.
set ::clock_tree_built 1
foreach file $::env(CHECK_SDC) {
  if {![file exists $file]} {
    error "missing SDC $file"
  }
  read_sdc $file
}
set_propagated_clock [all_clocks]

# A database without SPEF is timed on wires estimated from placement.
if {$parasitics == 0 && [info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "note: no SPEF, parasitics estimated from placement"
} elseif {$parasitics == 0} {
  puts "note: no SPEF, nets have no parasitics"
}
