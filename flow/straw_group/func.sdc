# CLOCKS
create_clock -name clk_core -period 7.272 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_bx -period 25.0 [get_ports clk_bx]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In functional mode every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_enable]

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

# PORTS ON CLK_CORE
# Each side of the boundary gets about half a period, since every path
# between the levels runs from a register in one to a register in the other.
set core_side [at_mean_arrival clk_core]
set core_inputs [get_ports {core_reset_n trigger_valid trigger_row[*] config_straw_mask[*] config_format[*] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {trigger_ready group_valid group_last group_data[*] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_side -max 3.6 $core_inputs
set_input_delay {*}$core_side -min 0.2 $core_inputs
set_output_delay {*}$core_side -max 3.6 $core_outputs
set_output_delay {*}$core_side -min -0.2 $core_outputs

# PORTS ON CLK_BX
set bx_side [at_mean_arrival clk_bx]
set bx_inputs [get_ports {bx_reset_n crossing_row[*] scan_in[0]}]
set_input_delay {*}$bx_side -max 3.6 $bx_inputs
set_input_delay {*}$bx_side -min 0.2 $bx_inputs
set_output_delay {*}$bx_side -max 3.6 [get_ports scan_out[0]]
set_output_delay {*}$bx_side -min -0.2 [get_ports scan_out[0]]

# HIT BUS
# The hit bus is timed from this block's clk_bx pin, not from its registers.
# Its window is the top's (1.0 to 9.0 ns) less the top's clk_bx trunk, so
# that hold inside the block covers the trunk. The top holds that trunk to
# 1.0 ns at every corner, so the block keeps the hold window short enough to
# close with few delay cells on the 108 hit inputs.
set clk_bx_trunk 1.0
set_input_delay -clock clk_bx -max [expr {9.0 - $clk_bx_trunk}] [get_ports hit_data[*]]
set_input_delay -clock clk_bx -min [expr {1.0 - $clk_bx_trunk}] [get_ports hit_data[*]]
