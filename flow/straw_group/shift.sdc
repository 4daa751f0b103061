# CLOCKS
# In shift the top's root muxes drive both trees of this block from scan_clk.
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_bx}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In shift mode every scan flop takes its shift input and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_bx}]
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
# The chain ends see the top's scan pins through the top's own wiring, so
# they get 2 ns more than the block's 10 ns each way.
set_input_delay {*}$scan_side -max 12.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_side -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_side -max 12.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_side -min 0.0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# The flops' data pins keep their checks in shift, so the functional ports
# keep a delay on scan_clk.
set functional_inputs [get_ports {core_reset_n bx_reset_n hit_data[*] crossing_row[*] trigger_valid trigger_row[*] config_straw_mask[*] config_format[*]}]
set functional_outputs [get_ports {trigger_ready group_valid group_last group_data[*]}]
set_input_delay {*}$scan_side -max 10.0 $functional_inputs
set_input_delay {*}$scan_side -min 1.0 $functional_inputs
set_output_delay {*}$scan_side -max 10.0 $functional_outputs
set_output_delay {*}$scan_side -min 0.0 $functional_outputs
