# HIT PORT BUFFERS
# Each hit port's buffer stands in the strip under its partition, on the
# straight line from the port up to the partition's pin, and stays there.
set block [ord::get_db_block]
set strip_y [ord::microns_to_dbu [expr {4 * 3.78}]]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match hit_data* [$bterm getName]]} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "[$bterm getName] does not drive exactly one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}] $strip_y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "hit port buffers placed in the strip: $moved"

# PARTITION INPUT BUFFERS
# The partition's timing view gives its input checks for a sharp edge, and a
# slow edge at its pin costs delay inside that the view does not show. Every
# data input on the north edge gets a buffer of its own right above the pin.
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "straw_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match hit_data* $pin] || [string match clk_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set name [regsub -all {[^A-Za-z0-9_]+} "[$inst getName]_$pin" _]
    insert_buffer -load_pins [list "[$inst getName]/$pin"] -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 10.0}]] \
      -buffer_name ${name}_input -net_name ${name}_input
    incr buffered
  }
}
puts "partition input buffers: $buffered"
