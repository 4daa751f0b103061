source flow/setup.tcl
read_db $build/floorplan.odb
source $platform/setRC.tcl

# SCAN FLOPS
# Every flop becomes its scan twin (sg13g2_sdfX for sg13g2_dfX) with the same
# name and connections. The shift inputs stay open until the chains are
# stitched after global placement. The clk_up divider stays a plain flop,
# because its output is a clock.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]] || [string match *clk_up_divider* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName] ([$inst getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan flops: $replaced"

write_db $build/scan.odb
