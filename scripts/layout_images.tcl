# Picture of a placed DEF for the docs and run records: DEF=... IMAGE=... openroad -no_splash -exit

set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefs/fakeram7_256x256.lef
read_lef $lefs/fakeram_256x128.lef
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
