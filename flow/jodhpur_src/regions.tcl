# UNIT REGIONS
# The top's units are placed by the data flow. Each receive FIFO stands over
# its partition's north pins, or at the nearest end of the middle band where
# a macro pair covers them. The downlink decoder, crossing counter, trigger
# FIFO, sequencer, configuration registers, clock control and uplink framer
# share the north middle beside their pins, and the merger, its CRC and the
# frame buffer control the south middle. The registers that capture the
# macros' read data stay free to sit at the macros, and so do the clock
# gates, each of which follows its own registers. Regions are inclusive:
# repair and clock buffers may still enter them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density 0.65

set groups {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "straw_group"} {
    lappend groups $inst
  } elseif {[$master isBlock]} {
    lappend rams $inst
  }
}
set groups [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $groups]

# Middle band: between the macro pairs' halos, from two rows over the
# partitions to the core's north edge.
set halo [expr {20 * $dbu}]
set west_end 0
set east_end [[$block getDieArea] xMax]
set middle [expr {[[$block getDieArea] xMax] / 2}]
foreach ram $rams {
  set box [$ram getBBox]
  if {[$box xMax] < $middle} {
    set west_end [expr {max($west_end, [$box xMax] + $halo)}]
  } else {
    set east_end [expr {min($east_end, [$box xMin] - $halo)}]
  }
}
set band_bottom [expr {[[[lindex $groups 0] getBBox] yMax] + round(2 * 3.78 * $dbu)}]
set band_top [[$block getCoreArea] yMax]
set band_height [expr {$band_top - $band_bottom}]

proc unit_cells {prefixes} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
  foreach inst $cells {
    $region addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {[cell_area $cells] / $dbu / $dbu}]
  set box_area [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  puts [format "region %-14s %5d cells %8.0f um2 in %7.1f to %7.1f x %5.1f to %5.1f um, %4.1f%%" $name [llength $cells] \
    $area [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] [expr {100 * $area / $box_area}]]
}

# RECEIVE FIFOS
foreach inst $groups {
  set index [string index [$inst getName] end]
  set box [[$inst findITerm clk_core] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set cells [unit_cells [list "u_event_merger/g_receive\\\[$index\\\].u_receive_fifo/"]]
  set width [expr {[cell_area $cells] / $density / $band_height}]
  set x0 [expr {min(max($pin_x - $width / 2, $west_end), $east_end - $width)}]
  make_region receive_$index $cells $x0 $band_bottom [expr {$x0 + $width}] $band_top
}

# NORTH MIDDLE
# The trigger path grows by about a quarter after placement, most of it
# hold cells of the shift mode and clock cells, and at 0.65 its densest
# part reached 96%, where the ECO found no room for its cells. It is held
# at 0.6 and takes the north 65% of the middle, which the gap between the
# receive FIFOs beside it allows.
set north_split [expr {$band_bottom + 0.35 * $band_height}]
set cells [unit_cells {u_downlink_decoder/ u_crossing_counter/ u_trigger_fifo/ u_trigger_sequencer/ u_config_registers/ u_clock_control/ u_uplink_framer/}]
set width [expr {[cell_area $cells] / 0.6 / ($band_top - $north_split)}]
make_region trigger_path $cells [expr {$middle - $width / 2}] $north_split [expr {$middle + $width / 2}] $band_top

# SOUTH MIDDLE
set cells [unit_cells {u_event_merger/ u_frame_buffer/}]
set cells [lmap inst $cells {expr {[string match *u_receive_fifo* [$inst getName]] || [string match u_frame_buffer/captured_data* [$inst getName]] ? [continue] : $inst}}]
set width [expr {[cell_area $cells] / $density / ($north_split - $band_bottom)}]
make_region frame_path $cells [expr {$middle - $width / 2}] $band_bottom [expr {$middle + $width / 2}] $north_split
