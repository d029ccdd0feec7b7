# ------------------------------------------------------------------
# picture_route.tcl  Layout picture of the final DEF
# ------------------------------------------------------------------
# Environment: DEF, IMAGE. Run by OpenROAD with QT_QPA_PLATFORM set to
# offscreen.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)

# Cells, macros and the signal wires of M2 to M7, without fillers and
# the power mesh, which would cover the rest.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.8 $::env(IMAGE)
} false
