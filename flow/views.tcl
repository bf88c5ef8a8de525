source flow/corners.tcl
set view $::env(VIEW)
set out $::env(VIEWS)

# DESIGN
read_db $flow_dir/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "layout"} {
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

  # The block draws nothing above M9, but the abstract obstructs those layers too. Their obstructions are dropped,
  # because the top lands its bump pads there on the supply pins.
  set top_level [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] <= $top_level} continue
    regsub "\n    LAYER [$layer getName] ;\n(     RECT \[^\n\]*\n)+" $text "\n" text
  }
  set output [open $out/$top.lef w]
  puts -nonewline $output $text
  close $output
  puts [format "VIEWS abstract of the L, notch corner at (%g, %g)" $notch_x $notch_y]

  # NETLIST
  # Fillers, decaps and taps carry no logic and no signal net, so the netlist leaves them out. The GDS holds them.
  set physical_only {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} { lappend physical_only $master }
  }
  write_verilog -remove_cells $physical_only $out/$top.v
  puts "VIEWS netlist without [join $physical_only {, }]"
} elseif {$view eq "constraints"} {
  # MODE CONSTRAINTS
  # The project's own constraints, port environment included, as sign-off reads them: at SS on the final layout with
  # its parasitics, so that the port delays count from the mean clock arrival that sign-off finds.
  set ::clock_tree_built 1
  read_spef $flow_dir/final/$top.spef
  set_mode func
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_sdc $out/$top.func.sdc
  set_mode shift
  define_scene shift_SS -mode shift -liberty [dict get $corner_libraries SS]
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc $out/$top.shift.sdc
  puts "VIEWS constraints of the func and shift modes"
} else {
  # TIMING MODEL
  # One corner a session, from copies of the mode constraints without the driving cell, because the model would
  # otherwise count that cell into every arc from an input.
  set ::clock_tree_built 1
  set corner_name [lindex $timing_corners 0]
  set_mode func
  read_sdc $out/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $flow_dir/final/$top.spef
  write_timing_model -library_name ${top}_$corner_name $out/${top}_$corner_name.lib
  puts "VIEWS timing model at $corner_name"
}
