# CHAINS
# Each clock tree has chains of its own. No chain leaves its tree, so none
# needs a lockup latch in shift.
if {$level eq "straw_group"} {
  set chain_ports {clk_bx {0} clk_core {1 2}}
} else {
  set chain_ports {clk_bx {12} clk_core {13 14} clk_up {15}}
}

set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [get_name $clocks] [list $inst [expr {$y / $row_height}] $x]
}

# ORDER AND STITCH
# Flops are taken row by row from the south, west to east and back, and cut
# into equal chains. A synchronizer's first stage (meta) or a flop that
# drives a port never ends a chain.
set report [open $build/reports/chains.txt w]
dict for {clock ports} $chain_ports {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set rows [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops $clock]]]
  set ordered {}
  set row_flops {}
  set current [lindex $rows 0 1]
  set forward 1
  foreach entry [concat $rows [list {{} end 0}]] {
    if {[lindex $entry 1] ne $current} {
      lappend ordered {*}[expr {$forward ? $row_flops : [lreverse $row_flops]}]
      set forward [expr {!$forward}]
      set row_flops {}
      set current [lindex $entry 1]
    }
    lappend row_flops [lindex $entry 0]
  }

  set count [llength $ordered]
  set chains [llength $ports]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      set inst [lindex $members $last]
      set q [[$inst findITerm Q] getNet]
      if {![string match *meta* [$inst getName]] && $q ne "NULL" && [llength [$q getBTerms]] == 0} {
        break
      }
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set port [lindex $ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $source
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $source
      set q [$inst findITerm Q]
      set source [$q getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_shift"]
        $q connect $source
      }
    }

    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    puts $report "scan_in\[$port\] $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report
