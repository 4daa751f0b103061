# Usage: BUILD_DIR=DIR FLOW_HOME=DIR CORNERS=slow OUT=DIR openroad -exit scripts/handoff_model.tcl
if {[catch {
  source flow/jodhpur_src/setup.tcl
  if {[llength $corners] != 1} {
    error "one corner a session, $corners given"
  }
  if {$group_views ne $group_build} {
    error "the routed partition's views are missing, $group_views would be read"
  }
  set corner [lindex $corners 0]
  read_db $build/final.odb
  source $platform/setRC.tcl

  # CONSTRAINTS
  # The model is written without the ports' driving cells, which it would
  # otherwise count into every arc, clock ports included.
  set source [open flow/$level/func.sdc]
  set constraints [read $source]
  close $source
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
  set sdc $::env(OUT)/logs/${level}_model_$corner.sdc
  set target [open $sdc w]
  puts $target $constraints
  close $target
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $build/final_$corner.spef

  # TIMING MODEL
  set library $::env(OUT)/$level/${level}_$corner.lib
  write_timing_model -scene $corner -library_name ${level}_$corner $library
  puts "handoff_model: $level $corner [file size $library] bytes, partition views from $group_views"
} message]} {
  puts "handoff_model: ERROR $message"
  exit 2
}
