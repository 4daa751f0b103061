source flow/setup.tcl
read_db $build/final.odb
set corner [lindex $corners 0]
set ::clock_tree_built 1
source $platform/setRC.tcl

# CONSTRAINTS
# The views are written without the ports' driving cells, which the model
# would otherwise count into every arc, clock ports included.
file mkdir $build/views
set source [open flow/$level/func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set target [open $build/views/final_func_$corner.sdc w]
puts $target $constraints
close $target
read_sdc $build/views/final_func_$corner.sdc
read_spef $build/final_$corner.spef

# VIEWS
write_timing_model -scene $corner -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
