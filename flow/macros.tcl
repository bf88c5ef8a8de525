proc snap {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# MACRO QUERY
set banks {}
set weight_store ""
set record_store ""
set rob_store ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {^u_latent_cache\.g_bank\\?\[(\d)\\?\]\.u_bank\.u_macro$} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram7_64x256" && [string match u_mac_array.*u_macro $name]} {
    set weight_store $inst
  } elseif {$master eq "fakeregfile_128x64" && [string match u_record_buf.*u_macro $name]} {
    set record_store $inst
  } elseif {$master eq "fakeregfile_128x64" && [string match u_rob.*u_macro $name]} {
    set rob_store $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || $weight_store eq "" || $record_store eq "" || $rob_store eq ""} {
  error "expected 8 banks, the weight store and two two-port buffers; found banks [dict keys $banks]"
}

# CORE EDGES
set core_west $m
set core_south $m
set core_east [expr {$width - $m}]
set core_north [expr {$height - $m}]
set arm_east [expr {$half_width - $m}]

# BANK BLOCK
# Four columns of two stacked banks, the upper one on the next grid step above the lower. The block stops short
# of the arm's east edge by the corner gap, which is the routing channel at the inner corner between the arms. Columns 0 and 1 hold the fine grid, 2 and 3 the coarse grid. Each pair faces
# its pins into one channel, where the blend of that grid sits; the two pairs stand back to back with only their
# halos between them. A channel is at least the two halos and one row of the shortest length that gets a tap.
lassign [master_size [dict get $banks 0]] bank_width bank_height
set free [expr {$arm_east - $core_west - 4 * $bank_width - $corner_gap}]
set channel [expr {max($bank_channel, 2 * $macro_halo + $min_row_length)}]
set strip [expr {$free - 2 * $channel}]
if {$strip < $macro_halo + $min_row_length + $macro_halo} {
  # No useful strip is left on the west side: the channels take all the room and the block fills the arm.
  set channel [snap [expr {$free / 2.0}] $grid_x]
  set block_west $core_west
} else {
  set block_west [snap [expr {$arm_east - 4 * $bank_width - 2 * $channel}] $grid_x]
}
set block_south [snap [expr {($core_south + $core_north) / 2.0 - $bank_height}] $grid_y]
set columns [list $block_west \
  [expr {$block_west + $bank_width + $channel}] \
  [expr {$block_west + 2 * $bank_width + $channel}] \
  [expr {$block_west + 3 * $bank_width + 2 * $channel}]]
foreach index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set x [snap_up [lindex $columns $column] $grid_x]
  if {$column == 1 || $column == 3} { set x [snap [lindex $columns $column] $grid_x] }
  set y [expr {$block_south + ($index % 2) * [snap_up $bank_height $grid_y]}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_at [dict get $banks $index] $x $y $orient
}
puts [format "FLOORPLAN bank block at x %.3f, y %.3f, channels %.3f um" $block_west $block_south $channel]

# TWO-PORT BUFFERS
# Both stand upright like the banks, flush with the west core edge, and mirrored so that their pin edge faces east
# into the logic: the record buffer in the north-west corner beside the hit pins and the tag lookup, the reorder
# buffer in the south-west corner beside the result pins. Turned on their side, their M4 supply rails ended between
# pins 144 nm apart, and the router could not leave those pins cleanly.
lassign [master_size $record_store] store_width store_height
place_at $record_store $core_west [snap [expr {$core_north - $store_height}] $grid_y] MY
place_at $rob_store $core_west $core_south MY

# WEIGHT STORE
# East end of the south arm, flush with the east and south core edges, its pin edge facing west into the array.
lassign [master_size $weight_store] weight_width weight_height
place_at $weight_store [snap [expr {$core_east - $weight_width}] $grid_x] $core_south R0
