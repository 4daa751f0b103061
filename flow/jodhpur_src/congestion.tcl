source flow/jodhpur_src/setup.tcl
read_db $build/route_global.odb

# CONGESTION MAP
# The router's own heat map is filled only in an interactive session, so
# the map is the RUDY estimate of wire demand on the routed placement.
save_image -width 1600 -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $build/reports/congestion.png

# EAST-WEST TRACKS
# Demand is the number of nets whose global route crosses a north-south cut
# through the band on each horizontal layer. Supply is that layer's tracks
# across the band, less the height of any macro on the cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "straw_group"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_top [[$block getDieArea] yMax]
set die_width [[$block getDieArea] dx]
set report [open $build/reports/band_tracks.rpt w]
puts $report [format "%-10s %-8s %8s %8s %8s" layer cut_um demand tracks share]
foreach layer {Metal3 Metal5} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  foreach fraction {0.25 0.375 0.5 0.625 0.75} {
    set cut [expr {round($fraction * $die_width)}]
    set blocked 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $band_bottom} {
        incr blocked [expr {min([$box yMax], $band_top) - max([$box yMin], $band_bottom)}]
      }
    }
    set tracks [expr {($band_top - $band_bottom - $blocked) / $pitch}]
    set demand 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] eq $layer && [$box xMin] < $cut && [$box xMax] > $cut
            && [$box yMin] >= $band_bottom} {
          incr demand
          break
        }
      }
    }
    puts $report [format "%-10s %8.1f %8d %8d %7.1f%%" $layer [expr {double($cut) / $dbu}] $demand $tracks \
      [expr {100.0 * $demand / $tracks}]]
  }
}
close $report
