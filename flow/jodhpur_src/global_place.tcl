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

# CLOCK GATES
# Each gate stands at the centre of the registers that it clocks, so that
# its subtree stays short and the tap of their cluster reaches its clock pin.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# SCAN CHAINS
source flow/stitch.tcl

# SPARE CELLS
source flow/spares.tcl

write_db $build/place_global.odb
