source flow/setup.tcl

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram/lef/$macro.lef
}
# The routed partition's abstract replaces the one from its placement once
# it exists.
set group_lef [file dirname $group_views]/straw_group.lef
if {![file exists $group_lef]} {
  set group_lef $group_views/straw_group.lef
}
read_lef $group_lef
read_verilog $build/synth.v
link_design jodhpur_src
source $platform/setRC.tcl
read_sdc flow/jodhpur_src/func.sdc

# SYNTHESIS BUFFERS
# The buffer that carries the clk_up definition is kept.
set_dont_touch [get_cells u_clock_control/u_divider_buffer/u_clk_up_buffer]
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers
unset_dont_touch [get_cells u_clock_control/u_divider_buffer/u_clk_up_buffer]

# BLOCKS
set block [ord::get_db_block]
set groups {}
set frame_rams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "straw_group"} {
    lappend groups $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend frame_rams $inst
  }
}
if {[llength $groups] != 4 || [llength $frame_rams] != 4} {
  error "expected four partitions and four frame buffer macros, found [llength $groups] and [llength $frame_rams]"
}

set site 0.48
set row_height 3.78
set halo 20.0
set margin 10.08
set channel 25.0                 ;# at most, on the site grid
set south_gap [expr {8 * $row_height}]
set band 223.02                   ;# keeps the outline at 718.20 um
set ram_gap 40.0
set group_master [[lindex $groups 0] getMaster]
set group_width [ord::dbu_to_microns [$group_master getWidth]]
set group_height [ord::dbu_to_microns [$group_master getHeight]]
set ram_width [ord::dbu_to_microns [[[lindex $frame_rams 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $frame_rams 0] getMaster] getHeight]]

set pitch [expr {floor(($group_width + $channel) / $site) * $site}]
set width [expr {2 * $margin + 3 * $pitch + $group_width}]
set height [expr {round(($south_gap + $group_height + $band) / $row_height) * $row_height}]

# CORE
# The core spans the whole outline, so that the TopMetal2 straps cross the
# partitions. Its rows start one row above the south edge, so that each hit
# port gets its buffer in the strip under its partition, and a TopMetal2
# pair crosses that strip to feed it. Rows under the partitions and in the
# channels are cut away.
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list $margin $row_height [expr {$width - $margin}] [expr {$height - $row_height}]]

# The platform's tracks miss the cells' grid of 0.48 x 0.42 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# PARTITIONS
# Group g takes straws 12g to 12g+11, so the partitions stand west to east
# in the order of their names, on the south edge under their hit pins.
set x $margin
foreach inst $groups {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south_gap]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}

# FRAME BUFFER
# The top's logic needs the band's full height along the middle, where the
# trigger path and the merger meet the north pins. The frame buffer macros
# stand in pairs at the west and east ends of the band, flush with the north
# edge and their pins facing down. Their write bus and read data are timed on
# clk_core and clk_up registers, so the distance costs no more than wire.
set ram_y [expr {$height - $row_height - $ram_height}]
set places [list $margin [expr {$margin + $ram_width + $ram_gap}] \
  [expr {$width - $margin - 2 * $ram_width - $ram_gap}] [expr {$width - $margin - $ram_width}]]
foreach inst $frame_rams place $places {
  place_macro -macro_name [$inst getName] -location [list [expr {floor($place / $site) * $site}] $ram_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows keep a halo of 20 um beside every block and one row above and below.
# Above the partitions two more rows stay free for access to their north
# pins, and under the macros 20 um for theirs. The strip under the
# partitions keeps six rows for the hit buffers.
cut_rows -halo_width_x $halo -halo_width_y $row_height
set block_box {}
foreach inst [concat $groups $frame_rams] {
  set box [$inst getBBox]
  if {$inst in $groups} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + [ord::microns_to_dbu [expr {2 * $row_height}]]}]
  } else {
    set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo]}]
    set y1 [$box yMin]
  }
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo]}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}
set centre [expr {$width / 2}]
puts "outline: [format %.2f $width] x [format %.2f $height] um"

# PINS
# Each hit pin stands on the south edge right under its partition's pin.
# A pin's location is its centre, so pins are set in by half their length
# to stay inside the die.
set pin_inset 0.5
foreach inst $groups {
  set group [string index [$inst getName] end]
  lassign [$inst getLocation] origin_x
  foreach mterm [$group_master getMTerms] {
    if {![regexp {^hit_data\[(\d+)\]$} [$mterm getName] -> bit]} {
      continue
    }
    set box [$mterm getBBox]
    set x [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "hit_data\[[expr {108 * $group + $bit}]\]" -layer Metal2 -location [list $x $pin_inset] -pin_size {0.2 1.0}
  }
}

# Every other pin stands in the north centre gap, with the clocks in the middle.
set north_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "scan_in\[$bit\]"
}
lappend north_pins scan_mode scan_enable downlink_data[0] downlink_data[1] bx_reset_n clk_bx clk_core scan_clk core_reset_n uplink_clk
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "uplink_data\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "scan_out\[$bit\]"
}
set pin_pitch [expr {2 * $site}]
set x [expr {round(($centre - ([llength $north_pins] - 1) * $pin_pitch / 2) / $site) * $site}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x [expr {$height - $pin_inset}]] -pin_size {0.2 1.0}
  set x [expr {$x + $pin_pitch}]
}

write_db $build/floorplan.odb
