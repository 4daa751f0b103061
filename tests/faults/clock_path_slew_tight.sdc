# CLOCK PATH SLEW
# Tighter than the tree built for the test design, so the check must fail.
set_max_transition -clock_path 0.02 [all_clocks]
