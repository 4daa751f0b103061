# MODE
# One mode a session. With both modes loaded, the port budgets lost their
# reference pins, and reading a mode again stopped OpenSTA (ORD-2018).
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
source $platform/setRC.tcl
read_sdc flow/$level/$mode.sdc

proc report_corners {file} {
  global corners mode
  set report [open $file w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s %-4s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns  tns %8.3f ns" $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $report
}
