source flow/jodhpur_src/setup.tcl
read_db $build/final.odb

# PICTURE
# The ECO's cells are highlighted over the released cells around the
# configuration registers, with the signal wiring hidden.
select -type Inst -name "eco1_*" -highlight 0
select -type Inst -name "*parity*" -highlight 1
select -type Inst -name "u_config_registers/reply_word*" -highlight 1
save_image -area {3050 440 3750 718} -width 700 -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  $build/reports/eco1.png
