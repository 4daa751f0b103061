include = "signoff/jodhpur_src.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/jodhpur_src"
group = "build/flow/straw_group"
group_report = "build/signoff/straw_group/report.json"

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
report = "$group_report"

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
from = ["*crossing_counter.crossing_count[11]", "*trigger_fifo.write_address[4]"]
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

# POWER
# The chip's grid feeds the block only at the east and west ends of its
# TopMetal2 straps, so every strap end is a source.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["TopMetal2", 2.00, 24.78], ["TopMetal2", 6171.76, 24.78],
  ["TopMetal2", 2.00, 64.78], ["TopMetal2", 6171.76, 64.78],
  ["TopMetal2", 2.00, 104.78], ["TopMetal2", 6171.76, 104.78],
  ["TopMetal2", 2.00, 144.78], ["TopMetal2", 6171.76, 144.78],
  ["TopMetal2", 2.00, 184.78], ["TopMetal2", 6171.76, 184.78],
  ["TopMetal2", 2.00, 224.78], ["TopMetal2", 6171.76, 224.78],
  ["TopMetal2", 2.00, 264.78], ["TopMetal2", 6171.76, 264.78],
  ["TopMetal2", 2.00, 304.78], ["TopMetal2", 6171.76, 304.78],
  ["TopMetal2", 2.00, 344.78], ["TopMetal2", 6171.76, 344.78],
  ["TopMetal2", 2.00, 384.78], ["TopMetal2", 6171.76, 384.78],
  ["TopMetal2", 2.00, 424.78], ["TopMetal2", 6171.76, 424.78],
  ["TopMetal2", 2.00, 464.78], ["TopMetal2", 6171.76, 464.78],
  ["TopMetal2", 2.00, 504.78], ["TopMetal2", 6171.76, 504.78],
  ["TopMetal2", 2.00, 544.78], ["TopMetal2", 6171.76, 544.78],
  ["TopMetal2", 2.00, 584.78], ["TopMetal2", 6171.76, 584.78],
  ["TopMetal2", 2.00, 624.78], ["TopMetal2", 6171.76, 624.78],
  ["TopMetal2", 2.00, 664.78], ["TopMetal2", 6171.76, 664.78],
  ["TopMetal2", 2.00, 704.78], ["TopMetal2", 6171.76, 704.78],
]
sources.VSS = [
  ["TopMetal2", 2.00, 8.78], ["TopMetal2", 6171.76, 8.78],
  ["TopMetal2", 2.00, 48.78], ["TopMetal2", 6171.76, 48.78],
  ["TopMetal2", 2.00, 88.78], ["TopMetal2", 6171.76, 88.78],
  ["TopMetal2", 2.00, 128.78], ["TopMetal2", 6171.76, 128.78],
  ["TopMetal2", 2.00, 168.78], ["TopMetal2", 6171.76, 168.78],
  ["TopMetal2", 2.00, 208.78], ["TopMetal2", 6171.76, 208.78],
  ["TopMetal2", 2.00, 248.78], ["TopMetal2", 6171.76, 248.78],
  ["TopMetal2", 2.00, 288.78], ["TopMetal2", 6171.76, 288.78],
  ["TopMetal2", 2.00, 328.78], ["TopMetal2", 6171.76, 328.78],
  ["TopMetal2", 2.00, 368.78], ["TopMetal2", 6171.76, 368.78],
  ["TopMetal2", 2.00, 408.78], ["TopMetal2", 6171.76, 408.78],
  ["TopMetal2", 2.00, 448.78], ["TopMetal2", 6171.76, 448.78],
  ["TopMetal2", 2.00, 488.78], ["TopMetal2", 6171.76, 488.78],
  ["TopMetal2", 2.00, 528.78], ["TopMetal2", 6171.76, 528.78],
  ["TopMetal2", 2.00, 568.78], ["TopMetal2", 6171.76, 568.78],
  ["TopMetal2", 2.00, 608.78], ["TopMetal2", 6171.76, 608.78],
  ["TopMetal2", 2.00, 648.78], ["TopMetal2", 6171.76, 648.78],
  ["TopMetal2", 2.00, 688.78], ["TopMetal2", 6171.76, 688.78],
]
