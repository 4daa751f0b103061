source flow/setup.tcl

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram/lef/$macro.lef
}
read_verilog $build/synth.v
link_design straw_group
source $platform/setRC.tcl
read_sdc flow/straw_group/func.sdc

# SYNTHESIS BUFFERS
# Ties are split before the buffers go, since one tie can feed several of them.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# CELL AREA
# Flops are counted at the area of their scan twins, which replace them in
# the next stage, so that the core is sized for the scan netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "cell area with scan flops: [format %.0f $cell_area] um2"

# MACROS
# The three 256x32 rings take, in the order of their names, the south-west,
# north-west and north-east places, and the 256x16 ring the south-east one,
# so that the rows run west to east in straw order.
set wide {}
set narrow {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {[string match *256x32* [[$inst getMaster] getName]]} {
    lappend wide $inst
  } else {
    lappend narrow $inst
  }
}
if {[llength $wide] != 3 || [llength $narrow] != 1} {
  error "expected three 256x32 rings and one 256x16 ring, found [llength $wide] and [llength $narrow]"
}
lassign $wide south_west north_west north_east
set south_east [lindex $narrow 0]

set site 0.48
set row_height 3.78
set halo 20.0
set north_gap 74.0
set wide_width [ord::dbu_to_microns [[$north_west getMaster] getWidth]]
set narrow_width [ord::dbu_to_microns [[$south_east getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$north_west getMaster] getHeight]]

set width [expr {ceil((2 * $halo + 2 * $wide_width + $north_gap) / $site) * $site}]
set west_x [expr {ceil($halo / $site) * $site}]
set east_x [expr {floor(($width - $halo - $wide_width) / $site) * $site}]
set narrow_x [expr {floor(($width - $halo - $narrow_width) / $site) * $site}]

# The south strip lies outside the core, so that it holds no cells and the
# hit inputs under the south rings can run east and west in it to the gap.
set strip [expr {ceil(40.0 / $row_height) * $row_height}]

proc build_core {core_top} {
  global width strip halo row_height south_west north_west north_east south_east west_x east_x narrow_x macro_height

  # One row stays free along the north edge, where the north pins would
  # otherwise block the supply vias of the top rail.
  set die_top [expr {$core_top + $row_height}]
  initialize_floorplan -site CoreSite -die_area [list 0 0 $width $die_top] -core_area [list 0 $strip $width $core_top]

  # The platform's tracks miss the cells' grid of 0.48 x 0.42 um.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

  foreach inst [list $north_west $north_east $south_west $south_east] {
    $inst setPlacementStatus UNPLACED
  }
  set north_y [expr {$core_top - $macro_height}]
  place_macro -macro_name [$north_west getName] -location [list $west_x $north_y] -orientation R0
  place_macro -macro_name [$north_east getName] -location [list $east_x $north_y] -orientation R0
  place_macro -macro_name [$south_west getName] -location [list $west_x $strip] -orientation MX
  place_macro -macro_name [$south_east getName] -location [list $narrow_x $strip] -orientation MX
  cut_rows -halo_width_x $halo -halo_width_y $halo
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return $area
}

# CORE
# The outline is held at the 111 rows that the starting utilization of 52%
# gave the release 1.0 netlist, since the top places the partition by that
# outline. Later netlists only change the utilization of the same rows.
set rows 111
set core_top [expr {$strip + $rows * $row_height}]
build_core $core_top
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
puts "outline: [format %.2f $width] x [format %.2f $height] um, utilization [format %.1f [expr {100 * $cell_area / [row_area]}]]%"

# ROUTING
set_routing_layers -signal Metal2-Metal5

# PINS
# The hit bus is spread along the south edge in straw order, bit 0 west,
# under the top's own hit pins. Every other pin stands in the north gap in
# the order of its interface, with the clocks and resets in the middle.
set hit_pitch [expr {$width / 108}]
for {set bit 0} {$bit < 108} {incr bit} {
  set x [expr {round(($bit + 0.5) * $hit_pitch / $site) * $site}]
  place_pin -pin_name "hit_data\[$bit\]" -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0}
}

set north_pins {scan_enable scan_in[0] scan_in[1] scan_in[2] config_format[0] config_format[1]}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend north_pins "config_straw_mask\[$bit\]"
}
lappend north_pins trigger_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north_pins "trigger_row\[$bit\]"
}
lappend north_pins core_reset_n clk_core clk_bx bx_reset_n
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north_pins "crossing_row\[$bit\]"
}
lappend north_pins trigger_ready group_valid group_last
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_pins "group_data\[$bit\]"
}
lappend north_pins scan_out[0] scan_out[1] scan_out[2]

set pin_pitch [expr {2 * $site}]
set gap_centre [expr {($west_x + $wide_width + $east_x) / 2}]
set x [expr {round(($gap_centre - ([llength $north_pins] - 1) * $pin_pitch / 2) / $site) * $site}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $height] -pin_size {0.2 1.0}
  set x [expr {$x + $pin_pitch}]
}

write_db $build/floorplan.odb
