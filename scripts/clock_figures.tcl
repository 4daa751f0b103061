# Usage: LEVEL=jodhpur_src BUILD_DIR=build/flow/jodhpur_src CORNERS=slow openroad -exit scripts/clock_figures.tcl
source flow/jodhpur_src/setup.tcl
read_db $build/final.odb
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "clock_figures: one corner a session, CORNERS=$corners"
}
set ::clock_tree_built 1
read_sdc flow/jodhpur_src/func.sdc
read_spef -corner $corner $build/final_$corner.spef

# CLOCK ARRIVALS
source flow/jodhpur_src/clock_report.tcl
clock_arrivals $corner

# HANDOFF BETWEEN CLK_CORE AND CLK_UP
foreach {from to} {clk_core clk_up clk_up clk_core} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay] 0]
    if {$path eq ""} {
      error "clock_figures: no path from $from to $to"
    }
    puts [format "handoff %s %s to %s %s slack %.3f ns at %s" $corner $from $to \
      [expr {$delay eq "max" ? "setup" : "hold"}] [expr {1e9 * [$path slack]}] [get_full_name [$path pin]]]
  }
}

# HIT INPUTS
foreach delay {max min} {
  set path [lindex [find_timing_paths -from [get_ports hit_data*] -path_delay $delay] 0]
  puts [format "hit inputs %s %s slack %.3f ns at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [expr {1e9 * [$path slack]}] [get_full_name [$path pin]]]
}
