source flow/jodhpur_src/setup.tcl
read_db $build/route.odb
source $platform/setRC.tcl

# DATABASE, LAYOUT AND NETLIST
# These are written ahead of any extraction, which drops the router's
# patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# PICTURE
gui::set_display_controls "Instances/StdCells" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $build/reports/final.png
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1600 $build/reports/final_congestion.png
