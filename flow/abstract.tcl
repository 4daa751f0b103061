source flow/setup.tcl
read_db $build/place.odb
source $platform/setRC.tcl
set corner [lindex $corners 0]
file mkdir $build/views

# CONSTRAINTS
# The views are written without the ports' driving cells, which the model
# would otherwise count into every arc.
set source [open flow/$level/func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set target [open $build/views/func_$corner.sdc w]
puts $target $constraints
close $target
read_sdc $build/views/func_$corner.sdc

# VIEWS
estimate_parasitics -placement
write_timing_model -scene $corner -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
