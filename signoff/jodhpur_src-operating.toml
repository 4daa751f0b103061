include = "signoff/jodhpur_src.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/jodhpur_src"
group = "build/flow/straw_group"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[timing]
max_delay_ns = 7.272                     # every crossing is bounded by one clk_core period

# MODES
[[mode]]
name = "func"
sdc = ["flow/jodhpur_src/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jodhpur_src/shift.sdc"]

# SCAN PORTS, FUNCTIONAL MODE
# The chains are idle in functional mode, and the scan ports keep the budget
# of a port between the levels.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [1.0, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/ring_macro_model.sv"         # the kit's model with stored bits that a run can flip

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "tb/ring_macro_model.sv"         # the kit's model with stored bits that a run can flip

[[macro]]
name = "straw_group"
lef = "$group/straw_group.lef"
gds = "$group/final.gds"
lib = { slow = "$group/straw_group_slow.lib", typical = "$group/straw_group_typ.lib", fast = "$group/straw_group_fast.lib" }

# UNIT BENCH OF THE CONFIGURATION REGISTERS
# Saturation and a count at the edge of an access cannot be reached from the
# ports in a short run. The second run shortens clk_bx so that requests come
# as close together as the handshake allows.
[[extra_bench]]
top = "config_registers_tb"
files = ["tb/config_registers_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+bx_ns=25 +seed=1", "+bx_ns=3 +seed=2"]

# RESET PINS
# The divider's run signal and each domain's view of the other domain's reset
# sample the raw pins as data, so these first stages are plain synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n", "bx_reset_n"]
to = ["*u_divider_run_sync.meta", "*u_core_reset_observer.meta", "*u_bx_reset_observer.meta"]
modes = ["func"]
reason = "outside pins sampled as data by the divider run synchronizer and the reset observers"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "bx_reset_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_reset_n", "bx_reset_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and both resets stay high through shift"

# TRIGGER FIFO
[[crossing]]
scheme = "synchroniser"
from = ["*trigger_fifo.write_pointer_gray", "*trigger_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["*trigger_fifo.storage*"]
reason = "an entry is read only after the synchronized write pointer shows it written, and is not rewritten before the read pointer has passed it"

# CROSSING COUNT
[[crossing]]
scheme = "synchroniser"
from = ["*crossing_counter.crossing_count_gray"]
reason = "Gray-coded crossing count for the age check at dispatch"

# GRAY MOST SIGNIFICANT BITS
# The top bit of a Gray count equals that of its binary count, and synthesis
# keeps one register for both, under the binary name.
[[crossing]]
scheme = "synchroniser"
from = ["*crossing_counter.crossing_count[11]", "*trigger_fifo.read_address[4]", "*trigger_fifo.write_address[4]"]
reason = "most significant bit of a Gray-coded count, shared with its binary count"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["*config_registers.request_pending", "*config_registers.acknowledge"]
reason = "request and acknowledge levels of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["*config_registers.held_write", "*config_registers.held_address", "*config_registers.held_data"]
reason = "request fields are loaded before the request level rises and held until its acknowledge has been seen"

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains are stitched after global placement"

# POWER AT THE OPERATING POINT
# The top's workload over its trigger window, crossings 260 to 4260 of the
# case, which the testbench drives at 25 ns each. Each partition counts with
# straw_group-operating's power_mw on the same partition layout, over the same
# window of its own replay. This configuration is run with --only power.
[power]
mode = "func"
workload = "test=workload"
from_ns = 6500
to_ns = 106500
macro_mw.straw_group = 8.092                 # straw_group-operating on the partition layout of group_route_11 (16.366 on release 1.1's)

# POWER TARGETS
# Release 1.1 gives 97.79 mW here, of which 32.03 mW are the top's own cells.
# Gating 2,966 of the top's flip-flops and the clock tree leaves that feed them
# leaves an estimated 11.22 mW of own cells. Each bound adds 5% of the release
# 1.1 figure, and the total takes four partitions at their 9.7 mW target.
[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "own_cells_mw"
value = "power_mw - macro_power_mw"
max = 12.8
