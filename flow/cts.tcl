source flow/setup.tcl
read_db $build/place.odb
source $platform/setRC.tcl
read_sdc flow/$level/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# SCAN ENABLE
# Both modes hold the enable by case analysis, so placement repair left it
# as one net of over a thousand loads. It gets its own buffer at the port
# and a fanout tree, with the case analysis lifted for that repair only.
unset_case_analysis [get_ports scan_enable]
insert_buffer -buffer_cell sg13g2_buf_8 -net scan_enable -buffer_name scan_enable_buffer
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_enable]

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is
# larger. Buffers stand up to 200 um apart on the long runs between the
# rings: with shorter spacing the clk_bx tree was 0.15 ns deeper, and every
# level it adds is hold that the hit inputs must make up with delay cells.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -macro_clustering_size 4 \
  -distance_between_buffers 200 \
  -repair_clock_nets
detailed_placement
check_placement -verbose
global_connect

# REPORTS
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_clock_min_period >> $build/reports/cts_skew.rpt

write_db $build/cts.odb
