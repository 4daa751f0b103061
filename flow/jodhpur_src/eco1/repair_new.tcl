# REPAIR OF THE NEW LOGIC
# Repair may size and buffer the ECO's own cells and nets only. Released
# cells stay dont_touch for slew and setup, and every net that a released
# cell or a port drives stays dont_touch throughout, so no released path
# changes. Hold repair only inserts delay cells, and needs the released loads
# free to put them in front of a released pin. Setup repair only sizes:
# its buffering strung dozens of buffers on one side input, and cloning
# and buffer removal rebuilt nets from the incremental global routes and
# stopped on one that they did not reach (RSZ-0074).
# The caller's refresh_parasitics sets the parasitics that repair_timing
# reads after repair_design has changed nets.
proc repair_new_logic {added setup_margin hold_margin} {
  set block [ord::get_db_block]
  set released_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isFiller]} {
      $inst setDoNotTouch 1
      lappend released_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set new_driver 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
        set new_driver 1
      }
    }
    if {!$new_driver} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design
  refresh_parasitics
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
  foreach inst $released_cells {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
