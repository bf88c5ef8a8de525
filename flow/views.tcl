source flow/corners.tcl
set view $::env(VIEW)
set out $flow_dir/views

# DESIGN
read_db $flow_dir/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "lef"} {
  # ABSTRACT
  # The abstract blocks its whole bounding box, but the north-east notch belongs to the neighbouring block, so
  # every obstruction over the box is cut to the two rectangles of the L.
  write_abstract_lef -bloat_occupied_layers $out/$top.box.lef
  set corners [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {$value / double($dbu)} } }]
  set width [tcl::mathfunc::max {*}[lmap point $corners { lindex $point 0 }]]
  set height [tcl::mathfunc::max {*}[lmap point $corners { lindex $point 1 }]]
  set notch [lsearch -inline -exact -not [lmap point $corners {
    lassign $point x y
    expr {$x > 0 && $x < $width && $y > 0 && $y < $height ? $point : ""}
  }] ""]
  if {[llength $notch] != 2} { error "the die is not an L with one inner corner" }
  lassign $notch notch_x notch_y
  set box [format {RECT  0 0 %g %g ;} $width $height]
  set arms [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $width $notch_y $notch_y $notch_x $height]
  set input [open $out/$top.box.lef]
  set text [string map [list $box $arms] [read $input]]
  close $input
  set output [open $out/$top.lef w]
  puts -nonewline $output $text
  close $output
  puts [format "VIEWS abstract of the L, notch corner at (%g, %g)" $notch_x $notch_y]
} else {
  # TIMING MODEL
  # One corner a session, from a copy of the functional constraints without the driving cell, because the model
  # would otherwise count that cell into every arc from an input.
  set ::clock_tree_built 1
  read_sdc $out/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $flow_dir/final/$top.spef
  set corner_name [lindex $timing_corners 0]
  write_timing_model -library_name ${top}_$corner_name $out/${top}_$corner_name.lib
  if {$corner_name eq "SS"} { write_sdc $out/$top.sdc }
}
