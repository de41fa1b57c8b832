# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Draw the cells and macros without metal or names
puts "Writing $::env(LAYOUT_IMAGE)"
save_image -resolution 0.25 \
    -display_option {Layers/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(LAYOUT_IMAGE)
