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
