if {[catch {
  source [file dirname [info script]]/timing_setup.tcl

  set mode $::env(CHECK_MODE)
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "flat_timing: %s %s setup WNS %.3f ns hold WNS %.3f ns" $mode $corner $setup $hold]
  set status 0
  foreach {kind slack delay} [list setup $setup max hold $hold min] {
    if {$slack >= 1e29} {
      error "no constrained $kind path"
    }
    if {$slack < 0} {
      puts "flat_timing: FAIL $mode $corner $kind"
      report_checks -path_delay $delay -group_path_count 3 -digits 3 -format end
      report_checks -path_delay $delay -digits 3 -fields {slew cap}
      set status 1
    }
  }
} message]} {
  puts "flat_timing: ERROR $message"
  exit 2
}
exit $status
