# Picture of a stage's DEF: macros, cells, pins and blockages; with IMAGE_POWER also the M5 and
# M6 straps.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(STAGE_DEF)

# The viewer's display controls work only inside gui::show, without a window here.
set draw {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible true
    if {$::env(IMAGE_POWER)} {
        foreach layer {M1 M2 M7 M8 M9} {
            gui::set_display_controls "Layers/$layer" visible false
        }
    } else {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    save_image -width 2400 $::env(STAGE_IMAGE)
}
gui::show $draw false
