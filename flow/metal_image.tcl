# Picture of the metal revision's changed area: the new nets and the nets that gained or lost a pin are
# highlighted over the cells, with the other wiring left out. METAL_NETS lists them, METAL_AREA is x0 y0 x1 y1
# in um.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(STAGE_DEF)

set draw {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible true
    foreach kind {Signal Power Ground Clock Reset} {
        gui::set_display_controls "Nets/$kind" visible false
    }
    foreach layer {M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach name $::env(METAL_NETS) {
        select -type Net -name $name -highlight 0
    }
    gui::clear_selections
    save_image -area $::env(METAL_AREA) -width 2400 $::env(STAGE_IMAGE)
}
gui::show $draw false
