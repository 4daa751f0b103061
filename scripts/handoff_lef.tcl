# Usage: ODB=FINAL.odb OUT=LEVEL.lef openroad -exit scripts/handoff_lef.tcl
if {[catch {
  if {![file exists $::env(ODB)]} {
    error "missing database $::env(ODB)"
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]

  # ABSTRACT
  # Obstructions are written as drawn, not as whole layers, so that the
  # chip can route over the free parts of the upper layers.
  write_abstract_lef $::env(OUT)

  # SUPPLY PINS
  # Every supply terminal of the layout must come out as a pin with as many
  # shapes as the layout gives it.
  set file [open $::env(OUT)]
  set lef [read $file]
  close $file
  set supplies 0
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set drawn 0
    foreach bpin [$bterm getBPins] {
      incr drawn [llength [$bpin getBoxes]]
    }
    if {![regexp "\n *PIN $name\n(.*?)\n *END $name\n" $lef -> body]} {
      error "supply pin $name is not in the abstract"
    }
    if {![regexp "USE $type ;" $body]} {
      error "supply pin $name is not marked USE $type"
    }
    set shapes [regexp -all {RECT|POLYGON} $body]
    if {$shapes < $drawn} {
      error "supply pin $name has $shapes shapes in the abstract, $drawn in the layout"
    }
    puts [format "handoff_lef: %s %s, %d shapes (%d drawn as pins)" $name $type $shapes $drawn]
    incr supplies
  }
  if {$supplies < 2} {
    error "$supplies supply pins in the layout"
  }
  set signals [expr {[regexp -all {\n *PIN } $lef] - $supplies}]
  set obstructions [regexp -all {\n *OBS} $lef]
  puts "handoff_lef: [file tail $::env(OUT)] $signals signal pins, $supplies supply pins, $obstructions OBS sections"
} message]} {
  puts "handoff_lef: ERROR $message"
  exit 2
}
