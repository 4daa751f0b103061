source flow/setup.tcl
set stages {func {cts repair_func} shift {repair_func repair}}
lassign [dict get $stages $::env(MODE)] input output
read_db $build/$input.odb
source flow/timing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
report_corners $build/reports/${output}_before.rpt

# SETUP AND HOLD
# Hold is repaired with 0.1 ns to spare at both corners, and with 0.1 ns
# more uncertainty at the rings' clock pins, where extraction takes the most
# hold from the estimate. The delay cells keep the tool's names (hold*),
# which the hold-buffer report counts.
set_clock_uncertainty -hold 0.15 [get_pins -hierarchical {*/A_CLK */B_CLK}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_corners $build/reports/$output.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/${output}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/${output}_hold.rpt

write_db $build/$output.odb
