source flow/setup.tcl
read_db $build/scan.odb
source $platform/setRC.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# TopMetal1 runs in VDD and VSS pairs, one of them centred on the north gap,
# whose rows no other strap reaches.
set north_rings [lsort -real -index 0 [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
}]]
set gap_centre [expr {([lindex $north_rings 0 1] + [lindex $north_rings 1 0]) / 2}]
set pitch 75.6
set offset [expr {fmod($gap_centre - 2.2 - 1.0, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RING GRID
# The rings' supply pins stand upright on Metal4, VDD! near the pin edge and
# VDDARRAY! beyond it. A 25 um pitch puts VDD straps over both parts in
# either orientation.
set rings [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -macro -name rings -cells $rings -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid rings -layer Metal5 -width 1.6 -pitch 25.0 -offset 10.0
add_pdn_connect -grid rings -layers {Metal4 Metal5}
add_pdn_connect -grid rings -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
