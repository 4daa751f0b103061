# CLOCKS
create_clock -name clk_core -period 7.272 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_bx -period 25.0 [get_ports clk_bx]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

# The divided clock is defined on the kit buffer after the divider register,
# since a generated clock on the register's own output stops the tree builder.
set clk_up_pin [get_pins u_clock_control/u_divider_buffer/u_clk_up_buffer/X]
create_generated_clock -name clk_up -source [get_ports clk_core] -divide_by 2 $clk_up_pin
set_clock_uncertainty -setup 0.44 [get_clocks clk_up]
set_clock_uncertainty -hold 0.05 [get_clocks clk_up]

create_generated_clock -name uplink_clk -source $clk_up_pin -master_clock clk_up -divide_by 1 [get_ports uplink_clk]
set_clock_uncertainty -setup 0.44 [get_clocks uplink_clk]
set_clock_uncertainty -hold 0.05 [get_clocks uplink_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the root muxes pass the functional clocks, the reset
# synchronizers are in circuit, and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# The scan clock pin is held low by the board outside test.
set_case_analysis 0 [get_ports scan_clk]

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

# CROSSINGS
# clk_bx is asynchronous to clk_core and clk_up. Every path between them is
# a Gray pointer, a synchronized handshake or the data that such a handshake
# holds still, so each is bounded to one clk_core period of wire and logic,
# and its hold check is dropped.
set_max_delay -ignore_clock_latency 7.272 -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.272 -from [get_clocks clk_core] -to [get_clocks clk_bx]
set_false_path -hold -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bx]

# RESET PINS
# Both reset pins are asynchronous. They assert the reset synchronizers
# directly and reach the divider's run synchronizer and the reset observers
# as data. Each pin starts at the edge of its own domain's clock, and its
# paths are bounded like a crossing with no hold check.
set reset_pins [get_ports {core_reset_n bx_reset_n}]
set_input_delay -clock clk_core 0.0 [get_ports core_reset_n]
set_input_delay -clock clk_bx 0.0 [get_ports bx_reset_n]
set_max_delay -ignore_clock_latency 7.272 -from $reset_pins
set_false_path -hold -from $reset_pins

# HIT BUS AND DOWNLINK
set bx_side [at_mean_arrival clk_bx]
set_input_delay {*}$bx_side -max 9.0 [get_ports hit_data[*]]
set_input_delay {*}$bx_side -min 1.0 [get_ports hit_data[*]]
set_input_delay {*}$bx_side -max 11.0 [get_ports downlink_data[*]]
set_input_delay {*}$bx_side -min 1.5 [get_ports downlink_data[*]]

# UPLINK
# The serializer captures uplink_data on the forwarded uplink_clk, so the
# data count from that pin. The clock pin itself also ends the divider's
# path as data, and is held to the same window against clk_up.
set_output_delay -clock uplink_clk -max 6.5 [get_ports uplink_data[*]]
set_output_delay -clock uplink_clk -min -0.4 [get_ports uplink_data[*]]
set up_side [at_mean_arrival clk_up]
set_output_delay {*}$up_side -max 6.5 [get_ports uplink_clk]
set_output_delay {*}$up_side -min -0.4 [get_ports uplink_clk]

# SCAN PORTS
# Shift data is ignored in this mode, but the scan flops check their shift
# input at every edge. Each chain end is budgeted like the other ports of its
# tree.
set core_side [at_mean_arrival clk_core]
set bx_chains [get_ports {scan_in[0] scan_in[3] scan_in[6] scan_in[9] scan_in[12]}]
set core_chains [get_ports {scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[7] scan_in[8] scan_in[10] scan_in[11] scan_in[13] scan_in[14]}]
set_input_delay {*}$bx_side -max 3.6 $bx_chains
set_input_delay {*}$bx_side -min 1.0 $bx_chains
set_input_delay {*}$core_side -max 3.6 $core_chains
set_input_delay {*}$core_side -min 1.0 $core_chains
set_input_delay {*}$up_side -max 3.6 [get_ports scan_in[15]]
set_input_delay {*}$up_side -min 1.0 [get_ports scan_in[15]]

set bx_ends [get_ports {scan_out[0] scan_out[3] scan_out[6] scan_out[9] scan_out[12]}]
set core_ends [get_ports {scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[7] scan_out[8] scan_out[10] scan_out[11] scan_out[13] scan_out[14]}]
set_output_delay {*}$bx_side -max 3.6 $bx_ends
set_output_delay {*}$bx_side -min 0.0 $bx_ends
set_output_delay {*}$core_side -max 3.6 $core_ends
set_output_delay {*}$core_side -min 0.0 $core_ends
set_output_delay {*}$up_side -max 3.6 [get_ports scan_out[15]]
set_output_delay {*}$up_side -min 0.0 [get_ports scan_out[15]]
