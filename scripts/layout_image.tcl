# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Choose the scale
set resolution 0.25
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}
# Leave out fill, tap and end cells, which would cover the routed core
set options [list -display_option {Layers/* false} -display_option {Misc/Instances/Names false} \
    -display_option {Instances/Physical/* false}]

# Draw cell density where cells are too small to show
# Below about three pixels a micron the viewer leaves standard cells out, so a
# small picture shows the placement as a density map over 4 um bins.
if {$resolution > 0.3} {
    gui::set_heatmap Placement ShowNumbers 0
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}

puts "Writing $::env(LAYOUT_IMAGE) at $resolution um a pixel"
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
