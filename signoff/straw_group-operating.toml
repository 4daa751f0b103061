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

# POWER AT THE OPERATING POINT
# Group 0 of the top's workload, averaged over the trigger window. This
# configuration is run with --only power; the sign-off configuration keeps
# test=workload, which also sets the static IR drop.
[power]
mode = "func"
workload = "test=operating"
from_ns = "operating_start_ns"
to_ns = "operating_end_ns"

# POWER TARGET
# Release 1.1's partition gives 16.37 mW here. Gating 882 of its clk_core
# flip-flops and the clock tree leaves that feed them, at the 3.9% of cycles
# in which their enables are high, leaves an estimated 8.88 mW. The bound adds
# 5% of the release 1.1 figure for the rebuilt tree and the gates' enables.
[[goal]]
figure = "power_mw"
max = 9.7
