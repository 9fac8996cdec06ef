# Layout picture

source flow/settings/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(IMAGE_DEF)

# Draw cells and macros, without the grid and the routing blockages
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(IMAGE_OUT)
puts "image: wrote $::env(IMAGE_OUT)"
