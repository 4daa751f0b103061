# Usage: LEVEL=straw_group|jodhpur_src ODB=... CHAINS=... openroad -no_init -exit scripts/floorplan_targets.tcl
set level $::env(LEVEL)
set odb_file $::env(ODB)
set chains_file $::env(CHAINS)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach file [list $odb_file $chains_file] {
  if {![file readable $file]} {
    puts "ERROR: cannot read $file"
    exit 2
  }
}
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [ord::get_db_core]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
# Sizes are the floorplan's own: a 20 um halo around every macro, one row
# north and south of a partition at the top, whose strip under each
# partition holds the hit buffers, the 40 um cell-free strip along the
# partition's south edge, and the layers of the routing plan.
set halo [expr {round(19.9 * $dbu)}]
set partition_halo_y [expr {round(3.7 * $dbu)}]
if {$level eq "straw_group"} {
  set strip [expr {round(40.0 * $dbu)}]
  set top_layer Metal5
  set expected_chains {scan_in[0] clk_bx scan_in[1] clk_core scan_in[2] clk_core}
  set hit_bits 108
} elseif {$level eq "jodhpur_src"} {
  set strip 0
  set top_layer TopMetal1
  set expected_chains {scan_in[12] clk_bx scan_in[13] clk_core scan_in[14] clk_core scan_in[15] clk_up}
  set hit_bits 432
} else {
  puts "ERROR: unknown level $level"
  exit 2
}

# MACROS AND KEEP-OUTS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
if {[llength $macros] == 0 || [llength $cells] == 0} {
  puts "ERROR: [llength $macros] macros and [llength $cells] placed cells in $odb_file"
  exit 2
}

set north_edge [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13* $master]} {
    set upper [expr {[$box yMin] > $north_edge}]
    if {$upper && $orient ne "R0"} {
      fail "$name in the north row stands in $orient, not R0"
    }
    if {!$upper && $orient ne "MX"} {
      fail "$name in the south row stands in $orient, not MX"
    }
  } elseif {$orient ne "R0"} {
    fail "$name stands in $orient, not R0"
  }
  set halo_y [expr {$master eq "straw_group" ? $partition_halo_y : $halo}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set inside 0
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
      incr inside
    }
  }
  if {$inside > 0} {
    fail "$inside cells inside the halo of $name"
  }
}

if {$strip > 0} {
  set low 0
  foreach cell $cells {
    if {[[$cell getBBox] yMin] < [expr {[$die yMin] + $strip}]} {
      incr low
    }
  }
  if {$low > 0} {
    fail "$low cells in the south strip"
  }
}

# PIN SIDES AND ORDER
set hit_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match {hit_data\[*} $name]} {
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMin]} {
      fail "$name is not on the south edge"
    }
    regexp {\[([0-9]+)\]} $name -> bit
    lappend hit_x [list $bit [$box xMin]]
  } elseif {[$box yMin] > [$die yMax] || [$box yMax] < [$die yMax]} {
    fail "$name is not on the north edge"
  }
}
if {[llength $hit_x] != $hit_bits} {
  fail "[llength $hit_x] hit_data pins, expected $hit_bits"
}
set previous -1
foreach pair [lsort -integer -index 0 $hit_x] {
  lassign $pair bit x
  if {$x <= $previous} {
    fail "hit_data\[$bit\] is not east of the bit before it"
  }
  set previous $x
}

# ROUTING LAYERS
set max_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$max_layer eq "NULL" || [$max_layer getName] ne $top_layer} {
  fail "signal routing ends at [expr {$max_layer eq {NULL} ? {an unset layer} : [$max_layer getName]}], not $top_layer"
}

# SCAN CHAINS
# One line per chain: scan input, clock, length, first and last flop.
set handle [open $chains_file]
set found {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 2]]} {
    puts "ERROR: unparsed line in $chains_file: $line"
    exit 2
  }
  lassign $line port clock length first last
  dict set found $port [list $clock $length $last]
}
close $handle
foreach {port clock} $expected_chains {
  if {![dict exists $found $port]} {
    fail "no chain on $port"
    continue
  }
  lassign [dict get $found $port] seen length last
  if {$seen ne $clock} {
    fail "chain $port is on $seen, not $clock"
  }
  if {$length < 1} {
    fail "chain $port is empty"
  }
  if {[string match *meta* $last]} {
    fail "chain $port ends on the synchronizer stage $last"
  }
}
if {[dict size $found] != [llength $expected_chains] / 2} {
  fail "[dict size $found] chains, expected [expr {[llength $expected_chains] / 2}]"
}

if {$failures > 0} {
  puts "FLOORPLAN TARGETS FAILED: $failures problems in $level"
  exit 1
}
puts "FLOORPLAN TARGETS PASSED: $level, [llength $macros] macros, [llength $cells] cells, [dict size $found] chains"
