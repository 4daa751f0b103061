source flow/setup.tcl
read_db $build/repair.odb
source flow/timing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# LAYERS
# Metal2 carries the cells' pin access and Metal3 the hit inputs under the
# south rings, so both keep room for the detailed router.
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# CLOCK NET RULES
# The tree's upper nets lose their double-spacing rule. With it, the
# incremental route after antenna repair stopped on the clk_bx tree's delay
# net with GRT-0183 (heap underflow during 3D maze routing).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $build/reports/global_route_before.rpt

# REPAIR
# Long nets carried 25 to 40% more load once extracted than this estimate
# gives, and sign-off's slow corner adds 12%. The edge finder's hit count
# read 0.12 ns short where the estimate had 0.9 ns to spare, and one hit
# flop, whose output runs 420 um west to a parity gate and 730 um east to
# the next flop of its chain, carried 0.31 pF against the kit's 0.30 pF.
# Electrical and setup repair therefore see the wire capacitance raised by
# half, which brings that path's estimate close to sign-off's figure. Hold
# is repaired on the platform's values.
set scene [sta::find_scene slow]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set_layer_rc -layer $name -capacitance [expr {1.5e6 * [est::layer_capacitance $layer $scene]}]
}
estimate_parasitics -global_routing

# Slew keeps 30% to spare. The rings' write address nets run up to 530 um
# from a buf_2 to a ring and the next buffer, and one read 0.43 ns at the
# ring pin here, but 0.61 ns once extracted, against the kit's 0.595 ns.
repair_design -cap_margin 10 -slew_margin 30 -max_wire_length 800
repair_timing -setup -setup_margin 0.1 -repair_tns 100
source $platform/setRC.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

# Extraction took up to 0.13 ns of hold from the estimate at the rings'
# pins, and at most 0.04 ns elsewhere. Those pins are repaired against
# 0.1 ns more hold uncertainty, in the flow only. A margin of 0.2 ns on
# every endpoint instead put 622 of them in repair, and the extra delay
# cells congested global routing (GRT-0232).
set_clock_uncertainty -hold 0.15 [get_pins -hierarchical {*/A_CLK */B_CLK}]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
report_corners $build/reports/global_route.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/global_route_hold.rpt
report_clock_skew > $build/reports/global_route_skew.rpt
report_design_area

write_db $build/global_route.odb
