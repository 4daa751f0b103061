include = "signoff/jodhpur_src.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/jodhpur_src/synth.v"
odb = "build/flow/jodhpur_src/final.odb"
gds = "build/flow/jodhpur_src/final.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "straw_group"
lef = "build/flow/straw_group/straw_group.lef"
gds = "build/flow/straw_group/final.gds"
lib = { slow = "build/flow/straw_group/straw_group_slow.lib", typical = "build/flow/straw_group/straw_group_typ.lib", fast = "build/flow/straw_group/straw_group_fast.lib" }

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

# POWER
[power]
mode = "func"
workload = "test=workload"
