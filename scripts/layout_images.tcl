# Picture of a placed DEF for the docs and run records: DEF=... IMAGE=... MACROS=... openroad -no_splash -exit

set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lefs/$macro.lef
}
read_def $::env(DEF)

# Cells and macros over the pins, without the grid
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    save_image -width 900 $::env(IMAGE)
} false
