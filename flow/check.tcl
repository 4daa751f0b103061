source flow/setup.tcl
read_db $build/place_global.odb
source $platform/setRC.tcl
set mode $::env(MODE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# CONSTRAINTS
# Any message while the constraints are read means a name matched nothing
# or an argument was dropped.
sta::redirect_string_begin
read_sdc flow/$level/$mode.sdc
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  fail "flow/$level/$mode.sdc:\n$messages"
}

sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  fail "check_setup in $mode:\n$messages"
}

# MACROS
set block [ord::get_db_block]
set core [ord::get_db_core]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
if {[llength $macros] == 0} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
if {$open > 0} {
  fail "$open supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
    fail "$net has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures > 0} {
  puts "CHECK FAILED: $failures problems in $level ($mode)"
  exit 1
}
puts "CHECK PASSED: $level ($mode)"
