source flow/corners.tcl

# DESIGN
read_stage $flow_dir/place/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um; the trunks run on M5, at 19.
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree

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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_stage cts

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
