source flow/jodhpur_src/setup.tcl
set mode $::env(MODE)
read_db $build/$::env(INPUT).odb
source $platform/setRC.tcl
source flow/jodhpur_src/wire_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
set ::clock_tree_built 1
read_sdc flow/jodhpur_src/$mode.sdc

# TIMING REPAIR
# Each mode gets a session of its own, func first. Shift adds only hold
# buffers on the chains. With both corners loaded, the forwarded uplink_clk
# gets a latency that mixes them, so the uplink data are left out here and
# repaired for hold in a session with the fast corner alone.
estimate_parasitics -placement
if {$mode eq "func" && [llength $corners] > 1} {
  set_false_path -to [get_ports uplink_data*]
  repair_design
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "timing %s %s setup %.3f ns hold %.3f ns" $mode $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build/reports/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build/reports/${mode}_hold.rpt

write_db $build/$::env(OUTPUT).odb
