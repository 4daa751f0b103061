source flow/jodhpur_src/setup.tcl
read_db $build/final.odb

# PICTURE
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $build/reports/final.png
