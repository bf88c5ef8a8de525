source flow/settings.tcl
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} { source $::env(CHECK_OVERRIDE) }
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_def $flow_dir/place/placed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $item: $detail"
  } else {
    puts "CHECK FAIL $item: $detail"
    incr failures
  }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# OUTLINE
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
# The inner corner of the L is the one point of the die polygon that lies off the bounding box's edges.
set corner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { set corner [list [um $x] [um $y]] }
}
if {![llength $corner]} {
  puts "CHECK FAIL outline: the die is no L"
  exit 1
}
lassign $corner notch_x notch_y
set ratio [expr {$width / $height}]
verdict [expr {abs($ratio - double($aspect_width) / $aspect_height) < 0.05}] outline \
  [format "bounding box %.2f x %.2f um (%.3f), notch from (%.2f, %.2f)" $width $height $ratio $notch_x $notch_y]

# UTILIZATION
# Cells, taps and macros over the core of the L, the outline less the core margin on every edge.
set m $core_margin
set core_area [expr {($width - 2 * $m) * ($notch_y - 2 * $m) + ($notch_x - 2 * $m) * ($height - $notch_y)}]
set macro_area 0.0
set cell_area 0.0
set slvt 0
set logic 0
set halo_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}
# The starting utilization set the outline at freeze and is judged only until then. A frozen outline neither grows
# nor shrinks (its notch is the neighbour's), so a smaller netlist fills less of it and only the upper band holds.
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[llength $die_size]} {
  lassign $die_size frozen_width frozen_height
  verdict [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001
    && abs($notch_x - $frozen_width / 2) < 0.001 && abs($notch_y - $frozen_height / 2) < 0.001}] frozen_outline \
    [format "%.3f x %.3f um with the notch from (%.3f, %.3f), frozen at %.3f x %.3f um" \
      $width $height $notch_x $notch_y $frozen_width $frozen_height]
  verdict [expr {$utilization <= $start_utilization + 0.12}] utilization \
    [format "%.1f%% of the frozen L's core after placement and repair (upper band %.0f%%)" \
      [expr {100 * $utilization}] [expr {100 * ($start_utilization + 0.12)}]]
} else {
  verdict [expr {$utilization >= $start_utilization - 0.02 && $utilization <= $start_utilization + 0.12}] utilization \
    [format "%.1f%% of the L's core after placement and repair (start %.0f%%, band -2 to +12 points)" \
      [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}
verdict [expr {$slvt <= 0.32 * $logic}] threshold_mix [format "SLVT %d of %d cells (%.1f%%, limit 32%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# MACROS
# Each macro lies inside the L on the placement grid, keeps its halo clear of cells and other macros, and turns its
# pin edge (the left edge of the master) the way the floorplan wants.
proc pin_edge {orient} {
  dict get {R0 west MY east R180 east MX west R90 south R270 north MXR90 south MYR90 north} $orient
}
proc inside_l {box} {
  global notch_x notch_y width height
  set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { return 0 }
  expr {$x1 <= $notch_x + 1e-6 || $y1 <= $notch_y + 1e-6}
}
set expected_edges {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set on_grid [expr {abs($x / $grid_x - round($x / $grid_x)) < 1e-6 && abs($y / $grid_y - round($y / $grid_y)) < 1e-6}]
  verdict [expr {[inside_l $box] && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_place \
    [format "%s at (%.3f, %.3f) %s" $name $x $y [$inst getOrient]]
  set edge [pin_edge [$inst getOrient]]
  if {[regexp {g_bank\\?\[(\d)\\?\]} $name -> index]} {
    set want [expr {($index / 2) % 2 == 0 ? "east" : "west"}]
  } elseif {[string match u_mac_array.* $name]} {
    set want west
  } else {
    # both two-port buffers stand on the west edge, facing the logic
    set want east
  }
  verdict [expr {$edge eq $want}] macro_orientation "$name pins face $edge (wanted $want)"
}

# Halos: no cell inside one, and macros apart by their halos or abutting
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]; set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]; set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
  }
}
verdict [expr {$intruders == 0}] keep_out [format "%d cells inside the %.1f um macro halos" $intruders $macro_halo]
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set p [$a getBBox]; set q [$b getBBox]
    if {[$p xMax] > [$q xMin] && [$p xMin] < [$q xMax] && [$p yMax] > [$q yMin] && [$p yMin] < [$q yMax]} { incr overlaps }
  }
}
verdict [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping macro pairs"

# Rows beside macros: no row piece shorter than the length that still gets a tap
set short {}
foreach row [$block getRows] {
  set length [um [[$row getBBox] getDX]]
  if {$length < $min_row_length} { lappend short [format "%s %.2f um" [$row getName] $length] }
}
verdict [expr {![llength $short]}] row_length "[llength $short] rows under $min_row_length um[expr {[llength $short] ? ": [lrange $short 0 4]" : ""}]"

# PINS
proc port_side {bterm} {
  global width height notch_x notch_y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 0.5} { return west }
  if {$y < 0.5} { return south }
  if {$y > $height - 0.5 && $x <= $notch_x} { return north }
  if {$x > $width - 0.5 && $y <= $notch_y} { return east }
  return notch
}
set sides {
  hit_* west res_* west clk_core west rst_core_n west
  req_* north fill_* north
  reg_* south scan_* south clk_reg south rst_reg_n south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides { if {$want eq "" && [string match $pattern $name]} { set want $side } }
  set side [port_side $bterm]
  incr counted
  if {$side ne $want} { lappend misplaced "$name on $side, wanted $want" }
}
verdict [expr {![llength $misplaced]}] pin_sides "$counted pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers to scan inputs, and on from each scan flip-flop's
# output to the next scan input, until it reaches its scan_out port.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  return $found
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return none }
    set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} { return none }
    set net [$term getNet]
  }
  return none
}
# The next scan input, lockup latch or scan output behind a net, through any buffers and inverters that repair put in.
proc next_stop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^SDF} $master] && $pin eq "SI") || [regexp {^DLL} $master]} { return [list pin $iterm] }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return {none {}}
}

set lengths {}
set chain_errors {}
set chains_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_errors "scan_in\[$chain\] missing"; continue }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set previous_kind start
  set steps 0
  set ended 0
  while {$steps < 200000} {
    incr steps
    lassign [next_stop $net] kind stop
    if {$kind eq "port"} { set out_port $stop; set ended 1; break }
    if {$kind eq "none"} break
    set inst [$stop getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr length
      set clock [clock_of $inst]
      if {[llength $clocks] && [lindex $clocks end] ne $clock && $previous_kind ne "latch"} {
        lappend chain_errors "chain $chain changes from [lindex $clocks end] to $clock at [$inst getName] without a lockup latch"
      }
      lappend clocks $clock
      set previous_kind flop
      set last $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set previous_kind latch
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} break
  }
  if {!$ended || $out_port ne "scan_out\[$chain\]"} {
    lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  incr chains_found
  lappend lengths $length
  # A chain may not end on the first stage of a synchronizer, whose data comes from the other clock or a reset pin
  # through at most a few gates.
  set frontier [list [[$last findITerm D] getNet]]
  set own [clock_of $last]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match rst_* [$bterm getName]]} { lappend chain_errors "chain $chain ends on the reset synchronizer stage [$last getName]" }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[regexp {^SDF} [[$source getMaster] getName]]} {
          if {[clock_of $source] ne $own} { lappend chain_errors "chain $chain ends on the synchronizer stage [$last getName]" }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
}
set unchained 0
foreach inst [$block getInsts] { if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr unchained } }
set unchained [expr {$unchained - [tcl::mathop::+ 0 {*}$lengths]}]
verdict [expr {$chains_found == $scan_chains && ![llength $chain_errors] && $unchained == 0}] scan_chains \
  "$chains_found of $scan_chains chains traced, $unchained scan flip-flops on no chain[expr {[llength $chain_errors] ? "; [lrange $chain_errors 0 3]" : ""}]"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] scan_balance "lengths $shortest to $longest"
}

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry only the supply.
set tech [ord::get_db_tech]
set top_signal [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set m7_level [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7_level} { lappend high_pins [$bterm getName] }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { incr high_wires }
}
set supply_low 1
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] { if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 } }
  }
  if {"M8" ni [dict keys $layers] || "M9" ni [dict keys $layers]} { set supply_low 0 }
}
verdict [expr {$top_level <= $m7_level && ![llength $high_pins] && $high_wires == 0 && $supply_low}] routing_layers \
  "signals $signal_layers, [llength $high_pins] signal pins above M7, supply mesh on M8 and M9: [expr {$supply_low ? "yes" : "no"}]"

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS: floorplan and scan targets hold"
