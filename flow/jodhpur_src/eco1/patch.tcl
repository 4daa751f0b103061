source flow/jodhpur_src/setup.tcl
read_db $::env(START)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc flow/jodhpur_src/func.sdc
package require json
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8

set handle [open $::env(CONE)]
set cone [json::json2dict [read $handle]]
close $handle

# NAMES
# The netlist writer drops the escapes that the database keeps in
# hierarchical names, so objects are looked up without them.
proc plain {name} {
  return [string map {\\ {}} $name]
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [plain [$inst getName]] $inst
}
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [plain [$net getName]] $net
}
proc released_inst {name} {
  global insts_by_name
  if {![dict exists $insts_by_name $name]} {
    error "eco1: no cell $name in the released database"
  }
  return [dict get $insts_by_name $name]
}
proc released_net {name} {
  global nets_by_name
  if {![dict exists $nets_by_name $name]} {
    error "eco1: no net $name in the released database"
  }
  return [dict get $nets_by_name $name]
}

# SNAPSHOT
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# DEAD CELLS
# A cell whose outputs reach no load is dead. An antenna diode is not a
# load. Cells that were dead in the release are left alone.
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
}
proc dead_cells {} {
  global block dead_before
  set dead {}
  foreach inst [$block getInsts] {
    if {[dict exists $dead_before [$inst getName]] || [string match eco1_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
      foreach other [$net getITerms] {
        if {[is_load $other]} {
          set used 1
        }
      }
    }
    if {$outputs > 0 && !$used} {
      lappend dead $inst
    }
  }
  return $dead
}
set dead_before [dict create]
set dead_before [dict create {*}[concat {*}[lmap inst [dead_cells] {list [$inst getName] 1}]]]
puts "eco1: [dict size $dead_before] cells without loads in the release"

# INCREMENTAL GLOBAL ROUTE
remove_fillers
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental -allow_congestion

# NEW CELLS AND NETS
set new_nets [dict create]
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}
set ties 0
proc cone_net {entry} {
  global block db ties
  switch [dict get $entry kind] {
    new {
      return [new_net [dict get $entry name]]
    }
    released {
      return [released_net [dict get $entry name]]
    }
    const {
      set master [$db findMaster [expr {[dict get $entry value] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set tie [odb::dbInst_create $block $master eco1_tie_$ties]
      set net [odb::dbNet_create $block eco1_tie_net_$ties]
      incr ties
      [output_iterm $tie] connect $net
      return $net
    }
  }
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: [$inst getName] has no output"
}

# A pin on a released net that spans more than 200 um, such as the reset
# root, is connected only after placement, so that the net does not pull its
# new cells across the die. It then joins the nearest buffered copy of the
# net.
set deferred {}
set wide_span [ord::microns_to_dbu 200]
proc attach {iterm net} {
  global deferred nets_before wide_span
  if {[dict exists $nets_before [$net getName]]} {
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $wide_span} {
      lappend deferred [list $iterm $net]
      return
    }
  }
  $iterm connect $net
}

set added {}
foreach cell [dict get $cone cells] {
  set master [$db findMaster [dict get $cell type]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend added $inst
}
foreach entry [dict get $cone connections] {
  lassign $entry name pin net
  set inst [$block findInst $name]
  attach [$inst findITerm $pin] [cone_net $net]
}
# Each copied cell drives the nets that the cone gave its outputs.
foreach cell [dict get $cone cells] {
  dict for {pin name} [dict get $cell outputs] {
    [[$block findInst [dict get $cell name]] findITerm $pin] connect [new_net $name]
  }
}

# NEW REGISTERS
# They are placed as their scan twins, as the flow's scan step does.
set flops {}
foreach flop [dict get $cone flops] {
  set master [$db findMaster [string map {sg13g2_df sg13g2_sdf} [dict get $flop type]]]
  # The database escapes the brackets of a hierarchical name, as the
  # released registers' names show.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} [dict get $flop name]]]
  dict for {pin net} [dict get $flop inputs] {
    attach [$inst findITerm $pin] [cone_net $net]
  }
  dict for {pin name} [dict get $flop output_nets] {
    [$inst findITerm $pin] connect [new_net $name]
  }
  lappend flops $inst
  lappend added $inst
}

# CHANGED REGISTERS AND READERS OF NEW REGISTERS
foreach entry [dict get $cone rewired] {
  set iterm [[released_inst [dict get $entry register]] findITerm [dict get $entry pin]]
  $iterm disconnect
  $iterm connect [cone_net [dict get $entry net]]
}
foreach entry [dict get $cone reconnects] {
  set iterm [[released_inst [dict get $entry cell]] findITerm [dict get $entry pin]]
  $iterm disconnect
  $iterm connect [new_net [dict get $entry net]]
}
puts "eco1: [llength $added] cells and [dict size $new_nets] nets added, [llength [dict get $cone rewired]] register inputs and [llength [dict get $cone reconnects]] reader pins moved"

# DEAD LOGIC
# Cells left without loads by the edits are removed, round by round.
set removed {}
while {1} {
  set dead [dead_cells]
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      set loads [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? $iterm : [continue]}}]
      if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          lappend removed [[$iterm getInst] getName]
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco1: [llength $removed] dead cells removed"

# PLACEMENT
# A new cell starts at the mean of the cells it connects to, new cells taking
# the positions of the previous pass, and is then legalized into free sites
# with every released cell locked.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [$other getInst]
      }
    }
  }
  return $points
}
set position [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    dict set position [$inst getName] [$inst getLocation]
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[dict exists $position [$other getName]]} {
        lassign [dict get $position [$other getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    error "eco1: no position for [$inst getName]"
  }
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}

# The means are only a start. Global placement with every released cell
# fixed spreads the new cells over the free sites near them, and halved the
# new nets' length against legalizing the means directly.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -skip_io -density 0.8
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}
proc legalize {} {
  global block cells_before
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
    }
  }
}
legalize
foreach entry $deferred {
  lassign $entry iterm net
  $iterm connect $net
}
puts "eco1: [llength $deferred] pins on released nets wider than 200 um connected after placement"

# BUFFERED COPIES
# A released net that repair has buffered is a tree. A new cell takes its
# input from the tree's net whose driver is nearest, with room under the
# fanout limit, so that no released net gains a long wire.
proc tree_nets {root {cells {^sg13g2_buf_[0-9]+$}}} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $cells [[$inst getMaster] getName]]} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? 1 : [continue]}}]]
}
proc nearest_net {nets point {leaves_only 0}} {
  global max_fanout
  lassign $point x y
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [driver_point $net]
    if {$driver eq "" || [load_count $net] >= $max_fanout} {
      continue
    }
    if {$leaves_only && ![is_leaf $net]} {
      continue
    }
    lassign $driver dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
set moved_inputs 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $new_nets [$net getName]]
        || [$net getSigType] in {POWER GROUND CLOCK} || [string match eco1_tie* [$net getName]]} {
      continue
    }
    set tree [tree_nets $net]
    if {[llength $tree] < 2} {
      continue
    }
    set best [lindex [nearest_net $tree [$inst getLocation]] 0]
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "eco1: $moved_inputs new inputs moved to a nearer buffered copy"

# CLOCK
# New registers join the leaf of the clk_core tree nearest to them that has
# room, the tree's balance delay cells included. Where no leaf within 60 um
# has room, the nearest leaf buffer gets a copy on its own input net for up
# to eight new registers.
set clock_root [released_net clk_core_root]
set leaves [lmap net [tree_nets $clock_root {^sg13g2_(buf_[0-9]+|dlygate.*)$}] {expr {[is_leaf $net] ? $net : [continue]}}]
puts "eco1: clk_core tree has [llength $leaves] leaf nets"
set clock_copies 0
set reach [ord::microns_to_dbu 60]
set waiting {}
foreach inst $flops {
  lassign [nearest_net $leaves [$inst getLocation] 1] leaf distance
  if {$leaf ne "" && $distance <= $reach} {
    [$inst findITerm CLK] connect $leaf
  } else {
    lappend waiting $inst
  }
}
while {[llength $waiting] > 0} {
  set first [lindex $waiting 0]
  lassign [$first getLocation] x y
  set group [lrange [lsort -command [list apply {{x y a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
  }} $x $y] $waiting] 0 [expr {$max_fanout - 1}]]
  set waiting [lmap inst $waiting {expr {$inst in $group ? [continue] : $inst}}]
  # The leaf buffer nearest to the group, whose input net has room
  set candidates {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        set input [[lindex [lmap pin [$buffer getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
        if {[load_count $input] < $max_fanout} {
          lassign [$buffer getLocation] bx by
          lappend candidates [list [expr {abs($bx - $x) + abs($by - $y)}] $buffer $input]
        }
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "eco1: no clk_core leaf buffer with room on its input net"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance buffer input
  set copy [odb::dbInst_create $block [$buffer getMaster] eco1_clock_$clock_copies]
  set output [odb::dbNet_create $block eco1_clock_net_$clock_copies]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      [$copy findITerm [[$pin getMTerm] getName]] connect $input
    } elseif {[$pin isOutputSignal]} {
      [$copy findITerm [[$pin getMTerm] getName]] connect $output
    }
  }
  set xs [lmap inst $group {lindex [$inst getLocation] 0}]
  set ys [lmap inst $group {lindex [$inst getLocation] 1}]
  $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $copy setPlacementStatus PLACED
  foreach inst $group {
    [$inst findITerm CLK] connect $output
  }
  lappend added $copy
  incr clock_copies
  puts "eco1: clock buffer copy [$copy getName] of [$buffer getName] for [llength $group] registers, [expr {$distance / 1000.0}] um away"
}
legalize

# SCAN
# The new registers join the clk_core chain of the released top between the
# two adjacent members nearest to them, in nearest-neighbour order, and take
# the scan enable of the member they are put ahead of. The next member's
# shift input hangs on a member's output, or behind the shift hold cells
# that were put in front of it.
proc next_member {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate.*)$} [[$inst getMaster] getName]] && [llength $nets] < 50} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return ""
}
set chain_flops [dict create]
foreach port {13 14} {
  set members {}
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  while {[set next [next_member $net]] ne ""} {
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  dict set chain_flops $port $members
  puts "eco1: chain scan_in\[$port\] has [llength $members] members"
}
lassign [[lindex $flops 0] getLocation] x y
set best ""
dict for {port members} $chain_flops {
  for {set index 1} {$index < [llength $members]} {incr index} {
    set member [lindex $members $index]
    lassign [$member getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $port $index]
    }
  }
}
lassign $best distance port index
set after [lindex [dict get $chain_flops $port] $index]
set before [lindex [dict get $chain_flops $port] [expr {$index - 1}]]
# Nearest-neighbour order from the member ahead of the gap
set ordered {}
set left $flops
lassign [$before getLocation] cx cy
while {[llength $left] > 0} {
  set next [lindex [lsort -command [list apply {{x y a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
  }} $cx $cy] $left] 0]
  lappend ordered $next
  set left [lmap inst $left {expr {$inst eq $next ? [continue] : $inst}}]
  lassign [$next getLocation] cx cy
}
set shift_in [[$after findITerm SCD] getNet]
set scan_enable [[$after findITerm SCE] getNet]
foreach inst $ordered {
  [$inst findITerm SCD] connect $shift_in
  [$inst findITerm SCE] connect $scan_enable
  set shift_in [[$inst findITerm Q] getNet]
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $shift_in
puts "eco1: [llength $ordered] registers join chain scan_in\[$port\] ahead of [$after getName]"

# RELEASED NET TAPS
# A released net that feeds new cells gets one buffer in front of them,
# placed at its driver, so that it gains a single load on a short wire and
# every new wire can be repaired without touching a released net. Clock nets
# and the scan hop into the first new register stay as they are.
set taps 0
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $cells_before [[$iterm getInst] getName]]} {
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_tap_$taps]
  set output [odb::dbNet_create $block eco1_tap_net_$taps]
  incr taps
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  $tap setLocation {*}[driver_point $net]
  $tap setPlacementStatus PLACED
  lappend added $tap
}
puts "eco1: $taps released nets tapped by a buffer"
legalize

# CHAIN DESCRIPTION
# The chain's first and last members are unchanged, so only its length
# grows.
set handle [open $::env(CHAINS)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $build/reports/chains.txt w]
foreach line $lines {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "scan_in\[$port\]"} {
    lset fields 2 [expr {[lindex $fields 2] + [llength $ordered]}]
  }
  puts $handle [join $fields " "]
}
close $handle

write_db $build/eco1_edited.odb
if {[info exists ::env(EDIT_ONLY)]} {
  exit
}

# PLACEMENT REPAIR
# The cone comes from the synthesized netlist, before any sizing or
# buffering, so its cells are repaired on placement's estimate before
# routing.
source flow/jodhpur_src/eco1/repair_new.tcl
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
proc refresh_parasitics {} {
  estimate_parasitics -placement
}
refresh_parasitics
repair_new_logic $added_names 0.2 0.1
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  }
}
legalize

# STALE WIRES
# Every net with a new cell on it, or with a changed pin count, loses its
# detailed wire and is routed again.
set stale [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set stale $name $net
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set stale [$net getName] $net
    }
  }
}
dict for {name net} $stale {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# REPORTS
set handle [open $build/reports/removed_cells.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
set handle [open $build/reports/added_cells.txt w]
puts $handle [join [lsort [lmap inst $added {$inst getName}]] "\n"]
close $handle
set handle [open $build/reports/rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $stale]] "\n"]
close $handle
puts "eco1: [llength $added] cells added, [llength $removed] removed, $clock_copies clock buffer copies, [dict size $stale] nets to route"

global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco1.rpt
check_placement -verbose
write_db $build/eco1_placed.odb

# DETAILED ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $build/reports/eco1_drc.rpt -save_guide_updates -verbose 1
write_db $build/$::env(OUTPUT).odb
