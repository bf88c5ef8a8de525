source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_def $flow_dir/final/pattie_ndc.def

# PICTURE
# The wide M7 supply straps would hide the cells and the signal wires, so that layer is left out.
save_image -resolution 0.4 -display_option {Layers/M7 false} $flow_dir/final/layout.png
