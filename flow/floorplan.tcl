source flow/setup.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Cell area counts each flip-flop at the size of the scan flip-flop that replaces it.
set swap_area {}
foreach {plain scan} $scan_swap {
  dict set swap_area $plain [[[ord::get_db] findMaster ${scan}_ASAP7_75t_L] getArea]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [$master getArea]
  regsub {_ASAP7_75t_\w+$} [$master getName] {} base
  if {[dict exists $swap_area $base]} { set area [dict get $swap_area $base] }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]
set need [expr {($cell_area + $macro_area) / $start_utilization}]

proc core_area {width height} {
  global core_margin
  set m $core_margin
  expr {($width - 2 * $m) * ($height / 2 - 2 * $m) + ($width / 2 - 2 * $m) * ($height / 2)}
}

# The height comes from the aspect ratio and is rounded to the row grid; the width then makes up the area.
set low 10.0
set high 2000.0
while {$high - $low > 0.01} {
  set mid [expr {($low + $high) / 2}]
  if {[core_area [expr {$mid * $aspect_width / double($aspect_height)}] $mid] < $need} { set low $mid } else { set high $mid }
}
set half_height [expr {round($high / 2 / $grid_y) * $grid_y}]
set height [expr {2 * $half_height}]
set m $core_margin
set width [expr {($need + 2 * $m * ($half_height - 2 * $m) + $m * $height) / ($half_height - 2 * $m + $half_height / 2)}]
set half_width [expr {ceil($width / 2 / $grid_x) * $grid_x}]
if {[llength $die_size]} {
  lassign $die_size width height
  set half_width [expr {$width / 2.0}]
  set half_height [expr {$height / 2.0}]
}
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]
set m $core_margin
set die [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$half_height - $m}] \
  [expr {$half_width - $m}] [expr {$half_height - $m}] [expr {$half_width - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core needed %.1f um2 at %.0f%%" \
  $cell_area $macro_area $need [expr {100 * $start_utilization}]]
puts [format "FLOORPLAN die %.3f x %.3f um, notch corner at (%.3f, %.3f), core %.1f um2" \
  $width $height $half_width $half_height [core_area $width $height]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# MACROS, PINS, TAPS AND GRID
source flow/macros.tcl
source flow/pins.tcl
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pdn.tcl
source flow/bumps.tcl

# SCAN SWAP
source flow/scan_swap.tcl

# OUTPUT
set out $flow_dir/floorplan
write_db $out/floorplan.odb
write_def $out/floorplan.def
