# Picture of the placed layout: cells, macros, pins and blockages, without wires

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

set width_px $::env(IMAGE_WIDTH)
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $width_px}]
save_image -resolution $resolution -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
