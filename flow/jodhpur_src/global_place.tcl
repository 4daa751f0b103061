source flow/setup.tcl
read_db $build/pdn.odb
source $platform/setRC.tcl
source flow/jodhpur_src/wire_rc.tcl
read_sdc flow/jodhpur_src/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
source flow/jodhpur_src/regions.tcl
# A bin is filled to 0.7 at most, since the repairs and the ECO add a
# quarter to the densest units, and the ECO must place its cells beside
# their loads.
global_placement -timing_driven -routability_driven -density 0.7
global_connect

# READ CAPTURE
# A register that an SRAM output drives, directly or through the placer's
# buffers, stands under that output pin below the macro's halo, and so do
# those buffers. Left to the placer, the frame buffer's capture registers
# drifted 2.4 mm to the merger, and the macros' data outputs, whose limit
# is 64 fF, drove up to 72 fF of wire to a buffer.
set block [ord::get_db_block]
set capture_gap [ord::microns_to_dbu 24.0]
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set place [list [$box xMin] [expr {[[$inst getBBox] yMin] - $capture_gap}]]
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {![$load isInputSignal]} {
          continue
        } elseif {[string match sg13g2_buf_* $master]} {
          $cell setLocation {*}$place
          lappend nets [[$cell findITerm X] getNet]
        } elseif {[string match sg13g2_*df* $master]} {
          $cell setLocation {*}$place
        }
      }
    }
  }
}

# CLOCK GATES
# Each gate stands at the centre of the registers that it clocks, so that
# its subtree stays short and the tap of their cluster reaches its clock pin.
foreach inst [$block getInsts] {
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
