# BUMP LATTICE
# One 50 um lattice carries both supplies in a checkerboard. Its offset is chosen with the outline: the most pads
# lying wholly over the L, and of those the lattice whose pads stay farthest from every edge, notch edges included.
set half_pad [expr {$bump_size / 2.0}]

proc pad_clearance {x y} {
  global width height half_width half_height half_pad
  set x0 [expr {$x - $half_pad}]
  set x1 [expr {$x + $half_pad}]
  set y0 [expr {$y - $half_pad}]
  set y1 [expr {$y + $half_pad}]
  if {$x0 < 0 || $y0 < 0} { return -1 }
  if {$x1 <= $half_width && $y1 <= $height} {
    return [expr {min($x0, $y0, $half_width - $x1, $height - $y1)}]
  }
  if {$y1 <= $half_height && $x1 <= $width} {
    return [expr {min($x0, $y0, $width - $x1, $half_height - $y1)}]
  }
  return -1
}

proc lattice {offset_x offset_y} {
  global width height bump_pitch
  set pads {}
  for {set i 0} {$offset_x + $i * $bump_pitch < $width} {incr i} {
    for {set j 0} {$offset_y + $j * $bump_pitch < $height} {incr j} {
      set x [expr {$offset_x + $i * $bump_pitch}]
      set y [expr {$offset_y + $j * $bump_pitch}]
      set clearance [pad_clearance $x $y]
      if {$clearance >= 0} { lappend pads [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y $clearance] }
    }
  }
  return $pads
}

set best {}
set best_key {-1 -1}
for {set step_x 0} {$step_x < 100} {incr step_x} {
  for {set step_y 0} {$step_y < 100} {incr step_y} {
    set pads [lattice [expr {$step_x * $bump_pitch / 100.0}] [expr {$step_y * $bump_pitch / 100.0}]]
    if {![llength $pads]} continue
    set key [list [llength $pads] [tcl::mathfunc::min {*}[lmap pad $pads { lindex $pad 3 }]]]
    if {[lindex $key 0] > [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
      set best $pads
      set best_key $key
    }
  }
}
puts [format "FLOORPLAN %d bump pads, least clearance to an edge %.2f um" {*}$best_key]

# SUPPLY PINS
# Each pad lands on every M9 strap of its own net that runs wholly under it. Those strap pieces become the block's
# supply pins, so the block is fed at its bumps alone, and the drop analysis feeds each net over them.
set m9 [[ord::get_db_tech] findLayer M9]
set pad_pins {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {[$block findBTerm $net_name] eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
  }
}
foreach pad $best {
  lassign $pad net_name x y
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($center - $x) > $half_pad - [$box getDX] / 2.0 / $dbu} continue
      if {[$box yMin] > $y * $dbu || [$box yMax] < $y * $dbu} continue
      dict incr pad_pins $net_name
      set pin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $pin $m9 [$box xMin] [expr {max([$box yMin], round(($y - $half_pad) * $dbu))}] \
        [$box xMax] [expr {min([$box yMax], round(($y + $half_pad) * $dbu))}]
      $pin setPlacementStatus FIRM
    }
  }
}
dict for {net_name count} $pad_pins {
  if {!$count} { error "no M9 strap of $net_name lies under its pads" }
  puts "FLOORPLAN $net_name: $count supply pins under its pads"
}

# PAD FILE
set file [open $flow_dir/floorplan/bumps.csv w]
puts $file "net,x,y"
foreach pad $best { puts $file [format "%s,%.3f,%.3f" {*}[lrange $pad 0 2]] }
close $file
