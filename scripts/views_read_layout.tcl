source flow/settings.tcl
set views $::env(VIEWS)
set lef_file [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views/pattie_ndc.lef"}]
set top pattie_ndc
set failures 0

proc fail {message} {
  global failures
  puts "READ FAIL $message"
  incr failures
}

# Side and layer of each port, as the plan places them. Every port of an interface keeps to its edge.
set sides {
  west {M4 {hit_* res_* clk_core rst_core_n}}
  north {M5 {req_* fill_*}}
  south {M5 {reg_* clk_reg rst_reg_n scan_*}}
}

# LIBRARIES AND ABSTRACT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_lef $lef_file
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set abstract [$db findMaster $top]
if {$abstract eq "NULL"} {
  puts "READ FAIL $lef_file holds no macro $top"
  exit 1
}

# OUTLINE
# The neighbouring block takes the north-east quarter of the bounding box, from the frozen outline.
lassign $die_size width height
set size [list [expr {[$abstract getWidth] / double($dbu)}] [expr {[$abstract getHeight] / double($dbu)}]]
if {abs([lindex $size 0] - $width) > 1e-3 || abs([lindex $size 1] - $height) > 1e-3} {
  fail "the abstract measures [join $size { x }] um, the outline $width x $height um"
}
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc in_notch {box} {
  global notch
  lassign [microns $box] x0 y0 x1 y1
  lassign $notch nx0 ny0 nx1 ny1
  expr {$x1 > $nx0 + 1e-3 && $y1 > $ny0 + 1e-3}
}

# SIGNAL PINS
set counts {west 0 north 0 south 0}
set pin_names {}
foreach term [$abstract getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend pin_names $name
  set side ""
  dict for {edge rule} $sides {
    foreach pattern [lindex $rule 1] { if {[string match $pattern $name]} { set side $edge } }
  }
  set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  lassign [microns $box] x0 y0 x1 y1
  set layer [[$box getTechLayer] getName]
  set found [expr {$x0 == 0 ? "west" : $y1 == $height ? "north" : $y0 == 0 ? "south" : "none"}]
  if {$side eq "" || $found ne $side || $layer ne [lindex [dict get $sides $side] 0] || [in_notch $box]} {
    fail "pin $name on $layer at ($x0, $y0) lies on the $found edge, not the [expr {$side eq {} ? {unplanned} : $side}] edge on [lindex [dict get $sides $side] 0]"
    continue
  }
  dict incr counts $found
}
puts "READ abstract [llength $pin_names] signal pins: [join [lmap {edge count} $counts { format {%s %d} $edge $count }] {, }]"

# SUPPLY PINS
# Every supply pin lies wholly under a bump pad of its own net, and every pad lands on at least one pin.
set pads {}
set input [open $::env(BUMPS)]
gets $input
while {[gets $input line] >= 0} { lappend pads [split $line ,] }
close $input
set half_pad [expr {$bump_size / 2}]
set landed {}
foreach net_name {VDD VSS} {
  set term [$abstract findMTerm $net_name]
  if {$term eq "NULL"} {
    fail "the abstract has no supply pin $net_name"
    continue
  }
  set count 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lassign [microns $box] x0 y0 x1 y1
      set pad [lsearch -inline -index 0 -all $pads $net_name]
      set under [lsearch -inline -not -exact [lmap pad $pad {
        lassign $pad net x y
        expr {$x0 >= $x - $half_pad - 1e-3 && $x1 <= $x + $half_pad + 1e-3 && $y0 >= $y - $half_pad - 1e-3 &&
          $y1 <= $y + $half_pad + 1e-3 ? "$x,$y" : ""}
      }] ""]
      if {[[$box getTechLayer] getName] ne "M9" || $under eq ""} {
        fail "supply pin of $net_name at ($x0, $y0) is not an M9 shape under a $net_name pad"
        continue
      }
      dict set landed $under 1
      incr count
    }
  }
  puts "READ abstract $net_name $count supply pins under its pads"
}
foreach pad $pads {
  lassign $pad net x y
  if {![dict exists $landed "$x,$y"]} { fail "the $net pad at ($x, $y) has no supply pin under it" }
}

# OBSTRUCTIONS
# Every layer up to M9 is blocked over the L, and the notch is left free on all of them.
set blocked {}
foreach box [$abstract getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[in_notch $box]} { fail "an obstruction on $layer reaches into the notch" }
  dict lappend blocked $layer $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $blocked $layer]} { fail "nothing blocks $layer over the block" }
}
if {[dict exists $blocked Pad]} { fail "the pad layer is blocked, where the top lands its bumps" }
puts "READ abstract obstructions on [dict size $blocked] layers, none in the notch"

# NETLIST
# Linked against the cell and macro libraries, and its ports compared with the abstract's pins.
read_verilog $views/$top.v
link_design $top
set block [ord::get_db_block]
set cells 0
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    incr physical
  } else {
    incr cells
  }
}
if {$physical} { fail "the netlist holds $physical fillers, decaps or taps" }
set ports [lmap term [$block getBTerms] { $term getName }]
foreach name [lsort $pin_names] {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    fail "pin $name of the abstract is no port of the netlist"
  } elseif {[$term getIoType] ne [[$abstract findMTerm $name] getIoType]} {
    fail "pin $name is [[$abstract findMTerm $name] getIoType] in the abstract and [$term getIoType] in the netlist"
  }
}
foreach name [lsort $ports] {
  if {$name ni $pin_names} { fail "port $name of the netlist has no pin in the abstract" }
}
puts "READ netlist $cells cells, $macros macros, $physical physical-only cells, [llength $ports] ports"

if {$failures} {
  puts "READ FAIL layout views: $failures faults"
  exit 1
}
puts "READ PASS layout views"
