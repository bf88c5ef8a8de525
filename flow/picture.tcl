source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_def $flow_dir/final/pattie_ndc.def

# PICTURE
# Supply straps above M6 hide the cells, so the picture shows the cells, the macros and the signal layers.
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.4 $flow_dir/final/layout.png
