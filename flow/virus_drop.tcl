source flow/corners.tcl
set out $::env(DROP_DIR)
file mkdir $out

read_stage $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ACTIVITY
# The simulation may be of the RTL or of this netlist. The RTL names registers by their path, which the netlist
# keeps in its flop names ahead of the synthesis suffix ($_DFFE_PP_ and the like), so each flop output takes the
# activity of its register, inverted on a QN output. A netlist simulation names the nets, and each net's driver
# takes its activity. The timer propagates the rest.
estimate_parasitics -placement
set saif [open $::env(VIRUS_SAIF)]
set scope [split $::env(VIRUS_SCOPE) /]
set path {}
set depth 0
set opened {}
set register_activity [dict create]
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} continue
  if {[regexp {^\(TIMESCALE\s+([^)]*)\)} $line -> timescale]} continue
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    lappend opened $depth
  } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
    if {[lrange $path 0 [llength $scope]-1] eq $scope} {
      set key [join [concat [lrange $path [llength $scope] end] [list [string map {\\ {}} $name]]] .]
      dict set register_activity $key [list $t0 $t1 $tx $tc]
    }
  }
  set escaped [regsub -all {\\.} $line {}]
  incr depth [expr {[regexp -all {\(} $escaped] - [regexp -all {\)} $escaped]}]
  while {[llength $opened] && $depth <= [lindex $opened end]} {
    set path [lrange $path 0 end-1]
    set opened [lrange $opened 0 end-1]
  }
}
close $saif

proc saif_name {name} {
  return [regsub -all {([^A-Za-z0-9_])} $name {\\\1}]
}

set mapped [open $out/virus_mapped.saif w]
puts $mapped "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $mapped "(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE $top"
set written [dict create]
set nets 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $register_activity $name]} continue
  lassign [dict get $register_activity $name] t0 t1 tx tc
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    set pin [[$iterm getMTerm] getName]
    puts $mapped "(INSTANCE [saif_name $inst_name]\n(NET\n([saif_name $pin] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))\n)\n)"
    dict set written $inst_name/$pin 1
    incr nets
  }
}
set registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} { set register $name }
  if {![dict exists $register_activity $register]} continue
  lassign [dict get $register_activity $register] t0 t1 tx tc
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $written $name/$pin]} continue
    if {$pin eq "QN"} { lassign [list $t1 $t0] t0 t1 }
    puts $mapped "(INSTANCE [saif_name $name]\n(NET\n([saif_name $pin] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))\n)\n)"
    dict set written $name/$pin 1
    incr registers
  }
}
puts $mapped "(NET"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $register_activity $name]} {
    lassign [dict get $register_activity $name] t0 t1 tx tc
    puts $mapped "([saif_name $name] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
  }
}
puts $mapped ")\n)\n)"
close $mapped
puts "DROP activity: [dict size $register_activity] signals simulated, taken by $nets net drivers and $registers flop outputs"

# Propagation from too few flops gives a power that means little, so most flop outputs must take a simulated value.
set flops 0
set flops_taken 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    incr flops
    if {[dict exists $written $name/[[$iterm getMTerm] getName]]} { incr flops_taken }
  }
}
puts [format "DROP activity: %d of %d flop outputs (%.1f%%) take a simulated value" $flops_taken $flops \
  [expr {100.0 * $flops_taken / max(1, $flops)}]]
if {$flops_taken < 0.9 * $flops} { error "the activity reaches too few flops; check the simulation and VIRUS_SCOPE" }
read_saif -scope $top $out/virus_mapped.saif
report_activity_annotation

# MACRO POWER
# Each macro draws the fixed power of its master in place of its Liberty figure, because the SRAM models are
# abstract.
set macro_power {fakeram_256x64 2.0e-3 fakeram7_64x256 3.5e-3 fakeregfile_128x64 1.5e-3}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_power $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
  set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
}

# TOTAL POWER
foreach scene [sta::scenes] {
  if {[$scene name] eq $corner} { set power_scene $scene }
}
set timer_macro_total 0.0
lassign [sta::design_power $power_scene] internal switching leakage total
foreach inst [$block getInsts] {
  if {![dict exists $macro_power [[$inst getMaster] getName]]} continue
  set timer_macro_total [expr {$timer_macro_total + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $power_scene] 3]}]
}
set cell_total [expr {$total - $timer_macro_total}]
set file [open $out/power.txt w]
puts $file [format "cells_mw %.3f" [expr {$cell_total * 1e3}]]
puts $file [format "macros_mw %.3f" [expr {$macro_total * 1e3}]]
puts $file [format "total_mw %.3f" [expr {($cell_total + $macro_total) * 1e3}]]
close $file
puts [format "DROP power: cells %.2f mW, macros %.2f mW, total %.2f mW" \
  [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] [expr {($cell_total + $macro_total) * 1e3}]]

# SOURCES
# Each net is fed over the M9 strap pieces under its pads, which are the block's supply pins. A pin is covered by
# squares of the strap width, one after the other along its length.
set supply 0.63
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources [open $out/$net_name.sources w]
  set count 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set size [expr {min($x1 - $x0, $y1 - $y0)}]
      set steps [expr {max(1, int(round(max($x1 - $x0, $y1 - $y0) / $size)))}]
      for {set i 0} {$i < $steps} {incr i} {
        set fraction [expr {($i + 0.5) / $steps}]
        if {$x1 - $x0 >= $y1 - $y0} {
          set x [expr {$x0 + $fraction * ($x1 - $x0)}]
          set y [expr {($y0 + $y1) / 2.0}]
        } else {
          set x [expr {($x0 + $x1) / 2.0}]
          set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        }
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
        incr count
      }
    }
  }
  close $sources
  if {!$count} { error "$net_name has no supply pin to feed it" }
  puts "DROP $net_name: $count sources over its supply pins"
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner $corner -vsrc $out/$net_name.sources -voltage_file $out/$net_name.voltage.csv
}
