# CLOCKS
create_clock -name core_clock -period 2.8 [get_ports clk]

# PORTS
set_input_delay -clock core_clock 0.56 [all_inputs -no_clocks]
set_output_delay -clock core_clock 0.56 [all_outputs]
