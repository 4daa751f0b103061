# SPARE CELLS
# Small groups of spare gates and one flop each are spread over the placed
# logic for a later metal ECO. Every data input is tied low and every output
# left open. The gates and their ties are dont_touch, so that repair neither
# sizes nor removes them. The flops are not, because a dont_touch flop stops
# the tree builder (ODB-0370).
#
# A spare flop is clocked from the clock net of the nearest flop of its unit
# that no clock gate drives, so that the tree builder puts it on a leaf of that
# domain, and is held in reset. A flop with its clock tied off would be an
# unclocked register pin, which check_setup and sign-off reject.
set spare_share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.01}]
set spare_group [expr {[info exists ::env(SPARE_GROUP)] ? $::env(SPARE_GROUP) :
  {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_1 1 sg13g2_dfrbp_1 1}}]
set tie_master sg13g2_tielo
set tie_loads 8                                ;# the kit's fanout limit

set block [ord::get_db_block]
set db [ord::get_db]
set group_size 0
foreach {name count} $spare_group {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  incr group_size $count
}

# LOGIC BY UNIT
# The share counts every standard cell. The places are found among the
# logic cells alone, grouped by the first level of their hierarchy, since
# the flow gives every flop without a reset a tie cell of its own.
set units [dict create]
set standard_cells 0
set logic_cells 0
set free_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr standard_cells
  if {![$inst isPlaced] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  lassign [$inst getLocation] x y
  dict lappend units $unit [list $x $y]
  incr logic_cells

  set clock [$inst findITerm CLK]
  if {[string match sg13g2_*df* [$master getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set gated 0
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      lappend free_flops [list $x $y [$clock getNet] $unit]
    }
  }
}
if {$logic_cells == 0 || [llength $free_flops] == 0} {
  error "found $logic_cells placed logic cells and [llength $free_flops] free-running flops to place the spares by"
}

# GROUPS PER UNIT
# The groups are shared out in proportion to each unit's cells, by largest
# remainder.
set groups [expr {max(1, round($spare_share * $standard_cells / $group_size))}]
set shares {}
set remainders {}
set given 0
dict for {unit cells} $units {
  set exact [expr {double($groups) * [llength $cells] / $logic_cells}]
  dict set shares $unit [expr {int($exact)}]
  lappend remainders [list $unit [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $groups} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}

# PLACES
# A unit's cells are cut west to east into as many slices as it gets groups.
# Each group stands on the cell nearest its slice's centre of mass, so that
# it lies among logic and never over a macro. The detailed placer later
# moves its cells to legal sites nearby.
set places {}
dict for {unit count} $shares {
  if {$count == 0} {
    continue
  }
  set cells [lsort -integer -index 0 [dict get $units $unit]]
  for {set slice 0} {$slice < $count} {incr slice} {
    set members [lrange $cells [expr {$slice * [llength $cells] / $count}] [expr {($slice + 1) * [llength $cells] / $count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $members {
      set sum_x [expr {$sum_x + [lindex $cell 0]}]
      set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best {}
    set best_distance {}
    foreach cell $members {
      set distance [expr {hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lappend places [list $unit {*}$best]
  }
}

# CELLS AND TIES
set tie [$db findMaster $tie_master]
set created 0
set number 0
set untouched {}
foreach place $places {
  lassign $place unit x y
  set prefix spare_$number
  set tie_net NULL
  set loads 0
  set ties 0

  set clock_net {}
  set clock_distance {}
  set candidates [lsearch -all -inline -exact -index 3 $free_flops $unit]
  if {[llength $candidates] == 0} {
    set candidates $free_flops
  }
  foreach flop $candidates {
    set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
    if {$clock_distance eq {} || $distance < $clock_distance} {
      set clock_net [lindex $flop 2]
      set clock_distance $distance
    }
  }

  foreach {name count} $spare_group {
    set master [$db findMaster $name]
    set kind [string map {sg13g2_ {}} $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
          continue
        }
        if {$tie_net eq "NULL" || $loads == $tie_loads} {
          set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie_$ties]
          $tie_inst setLocation $x $y
          $tie_inst setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
          [$tie_inst findITerm L_LO] connect $tie_net
          lappend untouched $tie_inst $tie_net
          incr ties
          incr created
          set loads 0
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr loads
      }
      if {![string match *df* $name]} {
        lappend untouched $inst
      }
      incr created
    }
  }
  puts "spares: $prefix in $unit at [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] um, clock [$clock_net getName]"
  incr number
}

# The supply pins are joined before dont_touch is set, which would refuse it.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "spares: $number groups of $group_size cells, $created cells with ties, for $standard_cells standard cells"
