# Layout picture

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

# Draw cells and macros without the supply grid, which would cover them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file rootname $layout].png
