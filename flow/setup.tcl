set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set group_views [file dirname $build]/straw_group/views

# CORNERS
# The kit ships its SRAM views at -55 C only, beside the cells' -40 C.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram/lib/${macro}_[dict get $memory_views $corner].lib
  }
  if {$level eq "jodhpur_src"} {
    read_liberty -corner $corner $group_views/straw_group_$corner.lib
  }
}

# LAYERS
set signal_layers [expr {$level eq "straw_group" ? "Metal2-Metal5" : "Metal2-TopMetal1"}]
