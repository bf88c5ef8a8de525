# PIN ACCESS
# The two-port buffers lie on their side, and the floorplan's grid puts their M4 pins off the M4 or M5 tracks, where
# the router finds no access point. Each is moved by less than a track pitch onto both track grids, with the supply
# vias and straps of its own macro grid up to M6. The vias to the core's vertical M7 straps move only along them.
proc track_offset {block layer_name direction position} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "x"} { lassign [$grid getGridPatternX 0] origin count step } else { lassign [$grid getGridPatternY 0] origin count step }
  expr {(($origin - $position) % $step + $step) % $step}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set pin_box [[lindex [lmap iterm [$inst getITerms] { if {[$iterm getSigType] ne "SIGNAL"} continue; set iterm }] 0] getBBox]
  set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set dx [track_offset $block M5 x $center_x]
  set dy [track_offset $block M4 y $center_y]
  if {$dx == 0 && $dy == 0} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  set moved 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
        set type [$shape getWireShapeType]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          set level [[$via getTopLayer] getRoutingLevel]
          if {$level > 7} continue
          set shift_x [expr {$level == 7 ? 0 : $dx}]
          odb::dbSBox_destroy $shape
          odb::dbSBox_create $swire $via [expr {$cx + $shift_x}] [expr {$cy + $dy}] $type
        } else {
          set layer [$shape getTechLayer]
          if {[$layer getRoutingLevel] > 6} continue
          set coords [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
          odb::dbSBox_destroy $shape
          odb::dbSBox_create $swire $layer {*}$coords $type
        }
        incr moved
      }
    }
  }
  puts [format "ROUTE %s moved by (%d, %d) nm onto the M5 and M4 tracks, with %d supply shapes" [$inst getName] $dx $dy $moved]
}
