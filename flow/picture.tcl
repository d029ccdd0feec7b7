# ------------------------------------------------------------------
# picture.tcl  Placement density picture of a DEF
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

# The display controls work only inside the viewer, which is started
# without a window and closed after the script.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    gui::set_heatmap Placement ShowLegend 1
    save_image -resolution 0.5 $::env(IMAGE)
} false
