# CLOCKS
# In shift the three root muxes pass scan_clk to every tree.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In shift mode the root muxes select scan_clk, the reset synchronizers are
# bypassed, every scan flop takes its shift input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# The functional clock pins are held low by the tester in shift.
set_case_analysis 0 [get_ports {clk_core clk_bx}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_bx scan_clk}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$scan_side -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_side -min 1.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_side -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_side -min 0.0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# The flops' data and reset pins keep their checks in shift, with the reset
# synchronizers bypassed, so the functional ports keep a delay on scan_clk.
set functional_inputs [get_ports {core_reset_n bx_reset_n hit_data[*] downlink_data[*]}]
set functional_outputs [get_ports {uplink_data[*] uplink_clk}]
set_input_delay {*}$scan_side -max 10.0 $functional_inputs
set_input_delay {*}$scan_side -min 1.0 $functional_inputs
set_output_delay {*}$scan_side -max 10.0 $functional_outputs
set_output_delay {*}$scan_side -min 0.0 $functional_outputs
