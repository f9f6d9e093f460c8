# Picture of the layout

source flow/settings.tcl
source flow/common.tcl
read_lef_views
read_def $build_dir/11_fill.def

# Show cells, macros and pads, without the supply grid and fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 4 $build_dir/wombat.png
