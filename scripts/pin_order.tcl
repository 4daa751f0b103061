# Usage: ODB=FINAL.odb openroad -exit scripts/pin_order.tcl
# One line a signal pin: edge, position along it in um, layer and name, in
# edge order from west to east and south to north.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y <= [$die yMin]} {
      set edge south
      set along $x
    } elseif {$y >= [$die yMax]} {
      set edge north
      set along $x
    } elseif {$x <= [$die xMin]} {
      set edge west
      set along $y
    } else {
      set edge east
      set along $y
    }
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    lappend rows [list $edge [ord::dbu_to_microns $along] [$layer getName] [$bterm getName]]
  }
}
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
  puts [format "%-6s %10.3f %-10s %s" {*}$row]
}
