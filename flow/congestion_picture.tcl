# Congestion picture

set platform $::env(PLATFORM_DIR)
set layout $::env(PICTURE_DEF)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x21} {
    read_lef $platform/lef/$master.lef
}
read_def $layout

# Route globally with the global routing stage's layers and adjustment, keeping the overflow for the map
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

# Draw the router's congestion over the cells, without the supply grid and the signal nets
save_image -width 1600 -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    [file rootname $layout].congestion.png
