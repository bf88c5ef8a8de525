source flow/corners.tcl

# DESIGN
read_stage $flow_dir/hotspots/hotspots.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um; the trunks run on M5, at 19.
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree

# CLOCK BUFFERS OUT OF THE HOT SPOTS
# A clock buffer switches every cycle, so none may stand in a tile of the hot-spot list, whatever its net. Each
# one found there moves 2 um past the nearest edge of the tile, and one that legalization pushes back moves again.
set spots {}
set file [open $::env(HOT_SPOTS)]
set header [split [gets $file] ,]
while {[gets $file line] >= 0} {
  if {$line eq ""} continue
  set row [dict create {*}[concat {*}[lmap key $header value [split $line ,] { list $key $value }]]]
  lappend spots [lmap key {x0 y0 x1 y1} { expr {round([dict get $row $key] * $dbu)} }]
}
close $file

proc spot_of {x y} {
  foreach spot $::spots {
    lassign $spot x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $spot }
  }
  return ""
}

proc clock_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]]} continue
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# A place is free for a moved buffer if it lies in the core, outside every tile and outside every macro's halo.
proc free_place {block x y} {
  global macro_halo
  if {[spot_of $x $y] ne ""} { return 0 }
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}

proc move_out_of_spots {block} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(2.0 * $dbu)}]
  set moved 0
  foreach inst [clock_buffers $block] {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set spot [spot_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$spot eq ""} continue
    lassign $spot x0 y0 x1 y1
    lassign [$inst getLocation] x y
    set best {}
    foreach candidate [list [list [expr {$x0 - $width - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $height - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $candidate cx cy
      if {![free_place $block [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    if {$best eq ""} continue
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  return $moved
}

set moved [move_out_of_spots $block]
puts "CLOCK $moved clock buffers moved out of [llength $spots] hot-spot tiles"

# MACRO CLOCKS
# Each macro must take its clock from its own access gate, so that an idle macro draws no clock power.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set drivers [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; set other }]
    if {[llength $drivers] != 1} { return "" }
    set inst [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set gated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set gate [clock_driver $iterm]
    set kind [expr {$gate eq "" ? "nothing" : [[$gate getMaster] getName]}]
    if {![string match ICG* $kind]} {
      error "macro pin [$inst getName]/[[$iterm getMTerm] getName] is clocked by $kind, not by its clock gate"
    }
    incr gated
  }
}
puts "CLOCK $gated macro clock pins, each behind its clock gate"

# TREE REPORT
foreach iterm [[$block findNet clk_core] getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts [format "CLOCK clk_core drives %s (%s) at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
report_clock_skew -setup
report_clock_skew -hold

# TIMING AFTER THE TREE
constrain_built_tree
estimate_parasitics -placement
report_stage tree
set_repair_effort
# The fan-out limit of placement holds here too, or the setup repair can take buffers out of the scan_en tree where
# it reaches the clock gates, which are clocked ahead of their flip-flops.
set_max_fanout $scan_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# Legalization can push a moved buffer back over a tile edge; such a buffer moves again.
for {set round 0} {$round < 3 && [move_out_of_spots $block]} {incr round} {
  detailed_placement
}
check_placement -verbose
report_stage cts
set inside 0
foreach inst [clock_buffers $block] {
  set box [$inst getBBox]
  if {[spot_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne ""} { incr inside }
}
puts "CHECK clock buffers in hot-spot tiles after legalization: $inside"
if {$inside} { error "$inside clock buffers stand in hot-spot tiles" }

# SCAN ENABLE
# scan_en reaches every scan flip-flop and clock gate, so it must arrive through a buffer tree.
set frontier [list [[$block findBTerm scan_en] getNet]]
set widest 0
set buffers 0
set levels 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set frontier $next
  incr levels
}
puts "CHECK scan_en tree: $buffers buffers and inverters, $levels levels, at most $widest loads a net"
if {$widest > $scan_fanout} { error "a scan_en net drives $widest loads, over $scan_fanout" }

# OUTPUT
check_supplies $block
set out $flow_dir/cts
write_db $out/cts.odb
write_def $out/cts.def
