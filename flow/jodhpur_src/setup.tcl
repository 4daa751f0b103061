set level jodhpur_src
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set signal_layers Metal2-TopMetal1

# PARTITION VIEWS
# The routed partition's views replace those from its placement as soon as
# all four files exist.
set group_build [file dirname $build]/straw_group
set group_views $group_build/views
if {[file exists $group_build/straw_group.lef] && [llength [glob -nocomplain $group_build/straw_group_{slow,typ,fast}.lib]] == 3} {
  set group_views $group_build
}
puts "partition views: $group_views"

# CORNERS
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram/lib/${macro}_[dict get $memory_views $corner].lib
  }
  read_liberty -corner $corner $group_views/straw_group_$corner.lib
}
