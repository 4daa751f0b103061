# Usage: RUN=build/oper/NAME [DIVIDER='u_clock_control/clk_up_divider$_DFF_P_'] openroad -no_splash -threads 1 -exit scripts/power_breakdown.tcl
set run $::env(RUN)

foreach path [list $run/layout/final.odb $run/power/instances.tsv $run/report.json] {
  if {![file exists $path]} {
    puts "Error: $path is missing"
    exit 1
  }
}

read_db $run/layout/final.odb
set block [ord::get_db_block]

# instances.tsv names carry no escapes
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}

# CLOCK TREES
# A clock net is followed through buffers, inverters, delay cells, clock
# multiplexers and clock gates. A cell reached on a clock pin is a sink of that
# clock; a macro keeps the clock of each of its clock pins.
set tree_cells {^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)}
set through_pins {^(A|A0|A1|CLK)$}
set clock_pins {^(CLK|GATE|GATE_N|A_CLK|B_CLK|clk_core|clk_bx)$}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc trace_clock {net clock} {
  global tree_cells through_pins clock_pins tree_clock sink_clock port_clock macro_clocks leaf
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[regexp $tree_cells $master] && [regexp $through_pins $pin]} {
      if {[info exists tree_clock($name)]} continue
      set tree_clock($name) $clock
      set next [output_net $inst]
      if {$next ne "NULL"} { trace_clock $next $clock }
    } elseif {[regexp $clock_pins $pin]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set leaf([[$driver getInst] getName]) 1
      }
      set sink_clock($name) $clock
      lappend macro_clocks($name) $clock
      if {[regexp {^([AB])_CLK$} $pin -> port]} {
        set port_clock($name,$port) $clock
      }
    }
  }
}

set clock_ports {clk_core clk_bx}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "Error: no port $port"
    exit 1
  }
  trace_clock [$bterm getNet] $port
}

# clk_up is rooted at the divider's output
set divider [expr {[info exists ::env(DIVIDER)] ? $::env(DIVIDER) : ""}]
if {$divider ne ""} {
  if {![info exists by_name($divider)]} {
    puts "Error: no divider $divider"
    exit 1
  }
  trace_clock [output_net $by_name($divider)] clk_up
}

# LOGIC BY CAPTURING CLOCK
# A logic cell belongs to the clock of the registers and macro ports that its
# output reaches through other logic; "mixed" where that is more than one.
proc data_clock {inst} {
  global sink_clock tree_clock port_clock logic_clock
  set name [$inst getName]
  if {[info exists logic_clock($name)]} {
    return $logic_clock($name)
  }
  set logic_clock($name) "none"
  set clocks {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set next [$iterm getInst]
      set next_name [$next getName]
      set pin [[$iterm getMTerm] getName]
      set master [$next getMaster]
      if {[regexp {^([AB])_} $pin -> port] && [info exists port_clock($next_name,$port)]} {
        lappend clocks $port_clock($next_name,$port)
      } elseif {[$master getType] eq "BLOCK"} {
        lappend clocks [expr {[regexp {^(hit_data|crossing_row|bx_reset_n)} $pin] ? "clk_bx" : "clk_core"}]
      } elseif {[$master isSequential] && [info exists sink_clock($next_name)]} {
        lappend clocks $sink_clock($next_name)
      } elseif {![$master isSequential] && ![info exists tree_clock($next_name)]} {
        lappend clocks {*}[data_clock $next]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend clocks "ports"
    }
  }
  set clocks [lsort -unique [lsearch -all -inline -not $clocks "none"]]
  if {[llength $clocks] == 0} {
    set logic_clock($name) "none"
  } elseif {[llength $clocks] == 1} {
    set logic_clock($name) [lindex $clocks 0]
  } else {
    set logic_clock($name) "mixed"
  }
  return $logic_clock($name)
}

# POWER TABLE
set handle [open $run/report.json]
set report [read $handle]
close $handle
if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $report -> total_mw]} {
  puts "Error: no power_mw in $run/report.json"
  exit 1
}

array set sum {}
proc add {key internal switching leakage} {
  global sum
  foreach {part value} [list internal $internal switching $switching leakage $leakage] {
    if {![info exists sum($key,$part)]} { set sum($key,$part) 0.0 }
    set sum($key,$part) [expr {$sum($key,$part) + 1000.0 * $value}]
  }
}

set handle [open $run/power/instances.tsv]
gets $handle
set cells_mw 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set cells_mw [expr {$cells_mw + 1000.0 * $total}]
  if {![info exists by_name($name)]} {
    puts "Error: $name of instances.tsv is not in the layout"
    exit 1
  }
  set inst $by_name($name)
  set name [$inst getName]
  set master [$inst getMaster]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(no hierarchy)"}]
  if {[info exists tree_clock($name)]} {
    set kind "clock tree"
    set clock $tree_clock($name)
  } elseif {[$master getType] eq "BLOCK"} {
    set kind "macros"
    set clocks [expr {[info exists macro_clocks($name)] ? [lsort -unique $macro_clocks($name)] : "none"}]
    set clock [join $clocks +]
  } elseif {[$master isSequential]} {
    set kind "flip-flops"
    set clock [expr {[info exists sink_clock($name)] ? $sink_clock($name) : "none"}]
  } else {
    set kind "logic"
    set clock [data_clock $inst]
  }
  foreach key [list "kind:$kind" "clock:$clock" "unit:$unit" "clock_kind:$clock:$kind" "unit_kind:$unit:$kind" "unit_clock:$unit:$clock"] {
    add $key $internal $switching $leakage
  }
  if {$kind eq "flip-flops"} {
    incr flops($clock)
  }
  if {$kind eq "clock tree"} {
    add "level:$clock:[expr {[info exists leaf($name)] ? {leaf} : {trunk}}]" $internal $switching $leakage
  }
}
close $handle

proc value {key} {
  global sum
  set total 0.0
  foreach part {internal switching leakage} {
    if {[info exists sum($key,$part)]} { set total [expr {$total + $sum($key,$part)}] }
  }
  return $total
}

proc part {key part} {
  global sum
  return [expr {[info exists sum($key,$part)] ? $sum($key,$part) : 0.0}]
}

proc names {prefix} {
  global sum
  set found {}
  foreach key [array names sum "$prefix:*,internal"] {
    lappend found [string range $key [string length "$prefix:"] end-9]
  }
  return [lsort $found]
}

proc rule {widths} {
  puts [join [lmap width $widths {string repeat = $width}] " "]
}

proc row {widths cells} {
  set out {}
  foreach width $widths cell $cells {
    lappend out [format "%-${width}s" $cell]
  }
  puts [string trimright [join $out " "]]
}

proc table {title first columns rows} {
  set widths [list [expr {max([string length $first], 24)}]]
  foreach column $columns { lappend widths [expr {max([string length $column], 9)}] }
  puts "\n$title\n"
  rule $widths
  row $widths [concat [list $first] $columns]
  rule $widths
  foreach cells $rows { row $widths $cells }
  rule $widths
}

set kinds {"clock tree" "flip-flops" "logic" "macros"}
set blocks_mw [expr {$total_mw - $cells_mw}]

# by kind, switching apart
set rows {}
foreach kind $kinds {
  set key "kind:$kind"
  lappend rows [list $kind [format %.3f [expr {[part $key internal] + [part $key leakage]}]] \
    [format %.3f [part $key switching]] [format %.3f [value $key]]]
}
if {$blocks_mw > 0.0005} {
  lappend rows [list "hardened blocks" [format %.3f $blocks_mw] "" [format %.3f $blocks_mw]]
}
lappend rows [list "total" "" "" [format %.3f $total_mw]]
table "Power by kind (mW); switching is the power of each cell's output net" "kind" {cells switching total} $rows

# by clock and kind
set rows {}
foreach clock [names clock] {
  if {[value "clock:$clock"] < 0.0005} continue
  set cells [list $clock [expr {[info exists flops($clock)] ? $flops($clock) : 0}]]
  foreach kind $kinds { lappend cells [format %.3f [value "clock_kind:$clock:$kind"]] }
  lappend cells [format %.3f [value "clock:$clock"]]
  lappend rows $cells
}
table "Power by clock (mW); logic goes to the clock that captures its output" "clock" [concat {{flip-flop count}} $kinds total] $rows

# clock tree by level
set rows {}
foreach clock [names clock] {
  if {[value "clock_kind:$clock:clock tree"] < 0.0005} continue
  lappend rows [list $clock [format %.3f [value "level:$clock:leaf"]] [format %.3f [value "level:$clock:trunk"]] \
    [format %.3f [value "clock_kind:$clock:clock tree"]]]
}
table "Clock tree power (mW); a leaf cell drives a register or macro clock pin" "clock" {leaves trunk total} $rows

# by unit and kind
set rows {}
foreach unit [names unit] {
  set cells [list $unit]
  foreach kind $kinds { lappend cells [format %.3f [value "unit_kind:$unit:$kind"]] }
  lappend cells [format %.3f [value "unit:$unit"]]
  lappend rows $cells
}
table "Power by unit (mW)" "unit" [concat $kinds total] $rows

# by unit and clock
set clocks [lmap clock [names clock] {expr {[value "clock:$clock"] < 0.0005 ? [continue] : $clock}}]
set rows {}
foreach unit [names unit] {
  set cells [list $unit]
  foreach clock $clocks { lappend cells [format %.3f [value "unit_clock:$unit:$clock"]] }
  lappend rows $cells
}
table "Power by unit and clock (mW)" "unit" $clocks $rows

puts "\nPOWER_BREAKDOWN total_mw [format %.3f $total_mw] cells_mw [format %.3f $cells_mw] blocks_mw [format %.3f $blocks_mw]"
