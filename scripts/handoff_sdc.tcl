# Usage: LEVEL=NAME BUILD_DIR=DIR FLOW_HOME=DIR MODE=func OUT=FILE openroad -exit scripts/handoff_sdc.tcl
if {[catch {
  if {$::env(LEVEL) eq "jodhpur_src"} {
    source flow/jodhpur_src/setup.tcl
  } else {
    source flow/setup.tcl
  }
  read_db $build/final.odb

  # CONSTRAINTS
  # The port budgets are resolved against the routed tree, with the slow and
  # fast corners loaded as in the flow's own sessions. write_sdc then gives
  # each one as a delay from its reference register, so the file no longer
  # needs the budget procedures.
  set ::clock_tree_built 1
  read_sdc flow/$level/$::env(MODE).sdc
  write_sdc -no_timestamp -digits 4 $::env(OUT)
  puts "handoff_sdc: $level $::env(MODE) [llength [all_clocks]] clocks written to [file tail $::env(OUT)]"
} message]} {
  puts "handoff_sdc: ERROR $message"
  exit 2
}
