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
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $build/reports/final.png
