source flow/jodhpur_src/setup.tcl
read_db $build/final.odb

# PARASITICS
# The kit's extraction rules are nominal only. The slow and fast corners
# take the capacitance 12% over and under them, as sign-off does. Each
# adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/final_fast.spef
