# CLOCK PATH SLEW
set_max_transition -clock_path 0.20 [all_clocks]
