include = "signoff/straw_group.limits.toml"
design = "designs/straw_group.json"
patience = 2

[vars]
layout = "build/flow/straw_group"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/straw_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/straw_group/shift.sdc"]

# RING MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# PORT BUDGETS, FUNCTIONAL MODE
# The hit inputs are timed from the partition's clk_bx pin, with the block's
# 1.0 and 9.0 ns less the top's clk_bx trunk of 1.0 ns.
[[timing.port]]
name = "hit_data*"
modes = ["func"]
input_ns = [0.0, 8.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "crossing_row*"
modes = ["func"]
input_ns = [0.2, 3.6]

[[timing.port]]
name = "bx_reset_n"
modes = ["func"]
input_ns = [0.2, 3.6]                    # released by the top's synchronizer on clk_bx

[[timing.port]]
name = "core_reset_n"
modes = ["func"]
input_ns = [0.2, 3.6]                    # released by the top's synchronizer on clk_core

[[timing.port]]
name = "trigger_valid"
modes = ["func"]
input_ns = [0.2, 3.6]

[[timing.port]]
name = "trigger_row*"
modes = ["func"]
input_ns = [0.2, 3.6]

[[timing.port]]
name = "config_*"
modes = ["func"]
input_ns = [0.2, 3.6]

[[timing.port]]
name = "trigger_ready"
modes = ["func"]
output_ns = [-0.2, 3.6]

[[timing.port]]
name = "group_*"
modes = ["func"]
output_ns = [-0.2, 3.6]

# SCAN PORTS, FUNCTIONAL MODE
# The chains are stitched but idle, so the scan ports keep the budget of any
# other port between the levels.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.2, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.2, 3.6]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains are stitched after global placement"

# SPARE CELLS
# Eight groups of spares are placed among the units' logic after global
# placement (flow/spares.tcl). Each group has two inverters, two NAND2, two
# NOR2, a multiplexer, a buffer and a flip-flop, named spare_N_KIND_COPY
# (spare_3_nand2_1_0), with tie cells spare_N_tie_M driving nets spare_N_low_M.
# Their inputs are tied low and their outputs left open, and the flip-flop is
# held in reset on the clock of a nearby free flop. The structure check finds
# nothing on them, and it refuses an [[allow]] entry that matches no finding,
# so the spares have no entry here.

# POWER
[power]
mode = "func"
workload = "test=workload"
