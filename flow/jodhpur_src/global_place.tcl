source flow/setup.tcl
read_db $build/pdn.odb
source $platform/setRC.tcl
source flow/jodhpur_src/wire_rc.tcl
read_sdc flow/jodhpur_src/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
source flow/jodhpur_src/regions.tcl
global_placement -timing_driven -routability_driven -density 0.75
global_connect

# SCAN CHAINS
source flow/stitch.tcl

write_db $build/place_global.odb
