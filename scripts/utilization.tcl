if {[catch {
  set database $::env(CHECK_ODB)
  set target $::env(CHECK_TARGET_PCT)
  set tolerance $::env(CHECK_TOLERANCE_PCT)
  set halo $::env(CHECK_HALO_UM)
  if {![file exists $database]} {
    error "missing database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {[$core dx] == 0 || [$core dy] == 0} {
    error "the database has no core area"
  }

  # CELLS AND MACROS
  set cell_area 0.0
  set cells 0
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set margin [ord::microns_to_dbu $halo]
      lappend boxes [list \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  if {$cells == 0} {
    error "no standard cells in the database"
  }

  # BLOCKED AREA
  # Halos of neighbouring macros may overlap, so the union of the boxes is
  # measured on the grid of their edges.
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set width [ord::dbu_to_microns [expr {[lindex $xs [expr {$i + 1}]] - $x}]]
          set height [ord::dbu_to_microns [expr {[lindex $ys [expr {$j + 1}]] - $y}]]
          set blocked [expr {$blocked + $width * $height}]
          break
        }
      }
    }
  }

  # UTILIZATION
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set free_area [expr {$core_area - $blocked}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "utilization: %d cells, %.0f um2 in a core of %.0f um2 less %.0f um2 of %d macros with %.0f um halos" \
    $cells $cell_area $core_area $blocked [llength $boxes] $halo]
  puts [format "utilization: %.2f%% (target %.1f%% +/- %.1f), %.2f%% of the row area" \
    $utilization $target $tolerance [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]]
  set status [expr {abs($utilization - $target) > $tolerance}]
  if {$status} {
    puts [format "utilization: FAIL %.2f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
  }
} message]} {
  puts "utilization: ERROR $message"
  exit 2
}
exit $status
