# Usage: CHECK_VERILOG=NETLIST CHECK_TOP=NAME CHECK_SDC=FILE CHECK_CORNER=slow sta -exit scripts/handoff_sdc_check.tcl
if {[catch {
  source [file dirname [info script]]/timing_setup.tcl

  set clocks [llength [all_clocks]]
  if {$clocks == 0} {
    error "no clock in [file tail $::env(CHECK_SDC)]"
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup >= 1e29 || $hold >= 1e29} {
    error "no constrained path"
  }
  puts [format "sdc_check: %s %d clocks, setup WNS %.3f ns, hold WNS %.3f ns at the %s corner" \
    [file tail $::env(CHECK_SDC)] $clocks $setup $hold $corner]
} message]} {
  puts "sdc_check: ERROR $message"
  exit 2
}
