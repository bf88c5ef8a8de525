source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE
# The L is the full-width lower arm and the upper-left arm, each less the core margin.
set die [$block getDieArea]
set notch {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { set notch $point }
}
if {![llength $notch]} { error "the die has no inner corner" }
lassign $notch notch_x notch_y
set margin [expr {round($core_margin * $dbu)}]
set core [list \
  [list $margin $margin [expr {[$die xMax] - $margin}] [expr {$notch_y - $margin}]] \
  [list $margin [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {[$die yMax] - $margin}]]]

# ARRAY
# The array's area is the box around the largest group of its cells: joined tiles of 10.8 um that hold at least
# four of them each. Registers of the array that are placed out by the banks stay outside it.
set tile [expr {round(10.8 * $dbu)}]
set counts [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![string match {u_mac_array.*} [string map {\\ {}} [$inst getName]]]} continue
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict incr counts [list [expr {$x / $tile}] [expr {$y / $tile}]]
  incr cells
}
if {$cells < 100} { error "u_mac_array has only $cells cells" }
set group {}
set group_cells 0
set seen [dict create]
dict for {start count} $counts {
  if {$count < 4 || [dict exists $seen $start]} continue
  set members [dict create $start 1]
  dict set seen $start 1
  set queue [list $start]
  set members_cells 0
  while {[llength $queue]} {
    set tile_key [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr members_cells [dict get $counts $tile_key]
    lassign $tile_key column row
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set next [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[dict exists $seen $next] || ![dict exists $counts $next] || [dict get $counts $next] < 4} continue
        dict set seen $next 1
        dict set members $next 1
        lappend queue $next
      }
    }
  }
  if {$members_cells > $group_cells} {
    set group $members
    set group_cells $members_cells
  }
}
set array_box {}
foreach inst [$block getInsts] {
  if {![string match {u_mac_array.*} [string map {\\ {}} [$inst getName]]]} continue
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $group [list [expr {$x / $tile}] [expr {$y / $tile}]]]} continue
  set box [$inst getBBox]
  if {![llength $array_box]} { set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign $array_box x0 y0 x1 y1
  set array_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
puts [format "TRACKS array: %d of %d cells in (%.2f, %.2f) to (%.2f, %.2f) um" $group_cells $cells \
  {*}[lmap value $array_box { expr {$value / double($dbu)} }]]

# TRACK SHARE
# A track is taken where a wire of the layer's width on it would come closer to a strap than the layer's spacing.
# The share is the taken track length over all track length in the region.
proc track_share {layer_name rects} {
  global block
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set total 0.0
  set taken 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set low [expr {$vertical ? $x0 : $y0}]
    set high [expr {$vertical ? $x1 : $y1}]
    set along_low [expr {$vertical ? $y0 : $x0}]
    set along_high [expr {$vertical ? $y1 : $x1}]
    set inside [llength [lmap track $tracks { if {$track < $low || $track > $high} continue; set track }]]
    set total [expr {$total + double($inside) * ($along_high - $along_low)}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          set across_low [expr {$vertical ? [$box xMin] : [$box yMin]}]
          set across_high [expr {$vertical ? [$box xMax] : [$box yMax]}]
          set start [expr {max($along_low, $vertical ? [$box yMin] : [$box xMin])}]
          set end [expr {min($along_high, $vertical ? [$box yMax] : [$box xMax])}]
          if {$end <= $start || $across_high - $across_low > $end - $start} continue
          set blocked 0
          foreach track $tracks {
            if {$track < $low || $track > $high} continue
            if {$track > $across_low - $reach && $track < $across_high + $reach} { incr blocked }
          }
          set taken [expr {$taken + double($blocked) * ($end - $start)}]
        }
      }
    }
  }
  return [expr {$total > 0 ? 100.0 * $taken / $total : 0.0}]
}

puts [format "%-6s %8s %8s" layer array core]
foreach layer_name {M5 M6 M7} {
  set in_array [track_share $layer_name [list $array_box]]
  set in_core [track_share $layer_name $core]
  puts [format "TRACKS %-6s %7.1f%% %7.1f%%" $layer_name $in_array $in_core]
}
