source flow/setup.tcl
read_db $build/final.odb
source flow/timing.tcl
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}

# SLACK
report_corners $build/reports/final_$mode.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/final_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/final_${mode}_hold.rpt

# CLOCKS
report_clock_skew -setup > $build/reports/final_${mode}_skew.rpt
report_clock_skew -hold >> $build/reports/final_${mode}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_${mode}_electrical.rpt

# CLOCK GATES
# The enable of each gate is checked against the gate's own clock pin, which
# the tree reaches ahead of the registers behind it.
set gate_report [open $build/reports/final_${mode}_gates.rpt w]
foreach pin [get_pins -hierarchical */GATE] {
  set name [get_full_name $pin]
  set arrival [get_property [get_pins [file dirname $name]/CLK] arrival_max_rise]
  puts $gate_report [format "%-45s clock pin %6.3f ns  enable setup %7.3f ns  hold %7.3f ns" [file dirname $name] $arrival \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $gate_report
report_checks -path_delay max -to [get_pins -hierarchical */GATE] -group_path_count 6 -digits 3 >> $build/reports/final_${mode}_gates.rpt
