source flow/setup.tcl
read_db $build/pdn.odb
source $platform/setRC.tcl
read_sdc flow/$level/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
# The top's logic fills only part of its band, so it is packed tighter to
# keep the receive FIFOs, the merger and the frame buffer close together.
set density [expr {$level eq "straw_group" ? 0.62 : 0.75}]
global_placement -timing_driven -routability_driven -density $density
global_connect

# SCAN CHAINS
source flow/stitch.tcl

# SPARE CELLS
source flow/spares.tcl

write_db $build/place_global.odb
