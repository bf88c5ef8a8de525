source flow/setup.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_db $flow_dir/place/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOT-SPOT LIST
# One row a tile of one net whose virus drop at placement is over the stage's threshold (plan, Power). The straps
# reach one row pair past each edge of the tile, so that the rails on its edges get via stacks too: the worst
# nodes of the virus drop lay on such a rail, at the halo edge above the weight store.
set spot_margin [expr {round(0.54 * $dbu)}]
set spots {VDD {} VSS {}}
set file [open $::env(HOT_SPOTS)]
set header [split [gets $file] ,]
while {[gets $file line] >= 0} {
  if {$line eq ""} continue
  set row [dict create {*}[concat {*}[lmap key $header value [split $line ,] { list $key $value }]]]
  lassign [lmap key {x0 y0 x1 y1} { expr {round([dict get $row $key] * $dbu)} }] x0 y0 x1 y1
  dict lappend spots [dict get $row net] \
    [list [expr {$x0 - $spot_margin}] [expr {$y0 - $spot_margin}] [expr {$x1 + $spot_margin}] [expr {$y1 + $spot_margin}]]
}
close $file
foreach net {VDD VSS} { puts "HOTSPOT $net: [llength [dict get $spots $net]] tiles" }

proc inside {box spot} {
  lassign $box x0 y0 x1 y1
  lassign $spot sx0 sy0 sx1 sy1
  expr {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1}
}

# SPOT STRAPS
# The base grid puts VSS a quarter pitch in and VDD three quarters. A net with spots gets a strap of its own
# between each of its M5 and M7 straps and the next strap of the other net (VDD at half a pitch, VSS at a whole
# one), with the via stacks down to the rails and up to M8, first over the whole core. The pieces over its spots are kept and the rest is removed
# again, so that the other net and the signal tracks outside the spots lose nothing.
set straps_added 0
set min_piece [expr {round(1.08 * $dbu)}]
set vias_added 0
foreach net {VDD VSS} {
  set net_spots [dict get $spots $net]
  if {![llength $net_spots]} continue

  set before {}
  foreach wire [[$block findNet $net] getSWires] { foreach box [$wire getWires] { dict set before $box 1 } }

  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name existing_grid -existing
  define_pdn_grid -name spots_$net -voltage_domains CORE
  foreach layer {M5 M7} {
    set pitch [dict get $strap_pitch $layer]
    add_pdn_stripe -grid spots_$net -layer $layer -width [dict get $strap_width $layer] -pitch $pitch \
      -offset [expr {$net eq "VDD" ? $pitch / 2 : $pitch}] -nets $net
  }
  add_pdn_connect -grid spots_$net -layers {M2 M5}
  add_pdn_connect -grid spots_$net -layers {M5 M6}
  add_pdn_connect -grid spots_$net -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid spots_$net -layers {M7 M8}
  pdngen

  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[dict exists $before $box]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set keep 0
        foreach spot $net_spots { if {[inside $shape $spot]} { set keep 1; break } }
        if {$keep} { incr vias_added } else { odb::dbSBox_destroy $box }
        continue
      }
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set type [$box getWireShapeType]
      lassign $shape x0 y0 x1 y1
      odb::dbSBox_destroy $box
      if {$layer_name ni {M5 M7}} {
        # Landing pads of the via stacks, kept where their stack is kept.
        foreach spot $net_spots {
          if {[inside $shape $spot]} { odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $type; break }
        }
        continue
      }
      # A piece that only grazes a tile, where a strap ends at a macro, holds no via and is left out.
      foreach spot $net_spots {
        lassign $spot sx0 sy0 sx1 sy1
        if {$y1 - $y0 > $x1 - $x0} {
          if {$x0 < $sx0 || $x1 > $sx1 || min($y1, $sy1) - max($y0, $sy0) < $min_piece} continue
          odb::dbSBox_create $wire $layer $x0 [expr {max($y0, $sy0)}] $x1 [expr {min($y1, $sy1)}] $type
        } else {
          if {$y0 < $sy0 || $y1 > $sy1 || min($x1, $sx1) - max($x0, $sx0) < $min_piece} continue
          odb::dbSBox_create $wire $layer [expr {max($x0, $sx0)}] $y0 [expr {min($x1, $sx1)}] $y1 $type
        }
        incr straps_added
      }
    }
  }
}
puts "HOTSPOT $straps_added strap pieces and $vias_added vias added over the spots"

# OUTPUT
check_power_grid -net VDD
check_power_grid -net VSS
set out $flow_dir/hotspots
write_db $out/hotspots.odb
write_def $out/hotspots.def
