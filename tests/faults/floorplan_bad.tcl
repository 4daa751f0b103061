# Deliberate test bug: turns the north-west ring to MX, moves hit_data[5] to the north edge and drops a chain.
read_db build/flow/straw_group/place.odb
set block [ord::get_db_block]
set ring [$block findInst u_latency_ring/u_ring1/u_macro]
$ring setPlacementStatus PLACED
$ring setOrient MX
$ring setPlacementStatus FIRM
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name {hit_data[5]} -layer Metal2 -location [list 100.0 $height] -pin_size {0.2 1.0}
file mkdir build/checks
write_db build/checks/floorplan_bad.odb
set handle [open build/flow/straw_group/reports/chains.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set handle [open build/checks/floorplan_bad_chains.txt w]
puts $handle [join [lrange $lines 0 1] "\n"]
close $handle
