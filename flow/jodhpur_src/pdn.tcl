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
# TopMetal2 runs east to west over the whole block in pairs 10 um wide, fed
# only at the two ends. TM2.bR asks for 5 um between lines wider than 5 um,
# so the pair stands 6 um apart. The first pair lies over the strip under the
# partitions, whose rows it feeds through short TopMetal1 stubs.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 6.0 -pitch 40.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
define_pdn_grid -macro -name groups -cells straw_group -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid groups -layers {TopMetal1 TopMetal2}

# FRAME BUFFER
define_pdn_grid -macro -name frame_rams -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid frame_rams -layer Metal5 -width 1.6 -pitch 25.0 -offset 10.0
add_pdn_connect -grid frame_rams -layers {Metal4 Metal5}
add_pdn_connect -grid frame_rams -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# The chip's grid continues at the east and west ends, so the block is fed
# only there. The TopMetal2 straps run out to both edges, where pdngen gives
# each strap end a pin.
foreach name {VDD VSS} {
  set ends 0
  foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
    incr ends [llength [$pin getBoxes]]
  }
  puts "$name: $ends strap ends on the east and west edges"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
