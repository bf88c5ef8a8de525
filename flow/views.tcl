source flow/corners.tcl
set view $::env(VIEW)
set out $flow_dir/views

# DESIGN
read_db $flow_dir/final/final.odb

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  return
}

# TIMING MODEL
# One corner a session, from a copy of the functional constraints without the driving cell, because the model would
# otherwise count that cell into every arc from an input.
set ::clock_tree_built 1
read_sdc $out/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final/$top.spef
set corner_name [lindex $timing_corners 0]
write_timing_model -library_name ${top}_$corner_name $out/${top}_$corner_name.lib
if {$corner_name eq "SS"} { write_sdc $out/$top.sdc }
