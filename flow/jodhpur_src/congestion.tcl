source flow/jodhpur_src/setup.tcl
read_db $build/route_global.odb

# CONGESTION MAP
# The router's own heat map is filled only in an interactive session, so
# the map is the RUDY estimate of wire demand on the routed placement.
save_image -width 1600 -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $build/reports/congestion.png
