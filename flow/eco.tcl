source flow/corners.tcl

# DESIGN
read_stage $flow_dir/finish/finish.odb
constrain_built_tree
set_repair_effort
set block [ord::get_db_block]
set out $flow_dir/final
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_start

# PORT REGISTERS
# Sign-off holds the registers on port paths within 30 ps of the mean clock arrival, so neither move below touches
# them. Scan ports are left out, since scan_en is live in the flow's timing and reaches every flip-flop.
set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[string match scan_* [get_full_name $port]]} continue
  set port
}]
proc on_port_path {inst_name} {
  global data_inputs
  if {[llength [find_timing_paths -from $data_inputs -to [get_pins $inst_name/D] -path_delay max]]} { return 1 }
  return [llength [find_timing_paths -from [get_pins $inst_name/CLK] -to [all_outputs] -path_delay max]]
}

# OPEN THE ROUTED LAYOUT
# Paths within the margin count as failing, because sign-off extracts afresh and repair may move the worst end.
set eco_setup_margin 10
set moved_nets {}
set moved 0
set resized {}
remove_fillers
global_route -start_incremental

# LATE CAPTURES
# An end that misses on extracted wires takes its clock through one added buffer on its leaf net, so that it
# captures about one buffer delay later. Only a flip-flop whose own outputs keep that delay and the margin in setup
# slack is delayed, and the hold repair below pads its short inputs.
set late_buffer BUFx4f_ASAP7_75t_L
set late_delay 25
set delayed 0
set delayed_ends {}
set late_ends {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [[$path endpoint] instance]
  if {$end eq "NULL" || ![get_property $end is_sequential]} continue
  if {![string match {SDF*} [get_property $end ref_name]]} continue
  dict set late_ends [get_full_name $end] [get_property $path slack]
}
dict for {end_name end_slack} $late_ends {
  set end [get_cells $end_name]
  if {[on_port_path $end_name]} {
    puts [format "ECO %s misses by %.1f ps, kept: it is on a port path" $end_name $end_slack]
    continue
  }
  set onward_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $end -filter "direction == output"] {
    get_property $pin slack_max }]]
  if {$onward_slack < $late_delay + $eco_setup_margin} {
    puts [format "ECO %s misses by %.1f ps, kept: its outputs have %.1f ps of slack" $end_name $end_slack $onward_slack]
    continue
  }
  set clock_pin_db [[sta::sta_to_db_inst $end] findITerm CLK]
  dict set moved_nets [$clock_pin_db getNet] 1
  insert_buffer -buffer_cell $late_buffer -load_pins [get_pins $end_name/CLK] -buffer_name late_capture \
    -net_name late_clock
  dict set moved_nets [$clock_pin_db getNet] 1
  dict set delayed_ends $end_name 1
  incr delayed
  puts [format "ECO %s misses by %.1f ps, clocked through %s" $end_name $end_slack [[$clock_pin_db getNet] getName]]
}

# LATE LAUNCHES
# After repair on extracted wires, the setup misses left run from a few launching registers (set indexes of the
# lookup and of the allocate stage) through some 35 gates of the miss unit. Each such register is moved from its
# leaf clock buffer onto that buffer's input net, so it launches about one buffer delay earlier. A register is moved
# only if its own inputs keep twice that much setup slack, and only while the upper buffer stays within the tree's
# slew. The hold repair below pads the short paths that the earlier launch costs.
#
# Where the upper buffer's net has no room left in slew, the register goes to an added leaf buffer on the upper
# buffer's input net instead, which skips one level of the tree. Each such buffer takes a cluster's worth of loads.
set early_buffer BUFx12f_ASAP7_75t_L
set early_leaves {}

proc early_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

proc early_leaf {parent_buffer} {
  global block early_buffer early_leaves clock_cluster_size moved_nets
  if {[dict exists $early_leaves $parent_buffer]} {
    set net [dict get $early_leaves $parent_buffer]
    if {[llength [$net getITerms]] <= $clock_cluster_size} { return $net }
  }
  set number [dict size $early_leaves]_[llength [$block getInsts]]
  set name early_launch_$number
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_buffer] $name]
  set net [odb::dbNet_create $block early_clock_$number]
  $net setSigType CLOCK
  set upper_net [[$parent_buffer findITerm A] getNet]
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$parent_buffer getLocation]
  $buffer setPlacementStatus PLACED
  dict set early_leaves $parent_buffer $net
  dict set moved_nets $upper_net 1
  dict set moved_nets $net 1
  puts "ECO $name added on [$upper_net getName] beside [$parent_buffer getName]"
  return $net
}

set launches {}
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [[$path startpoint] instance]
  if {$start eq "NULL" || ![get_property $start is_sequential]} continue
  if {[dict exists $delayed_ends [get_full_name $start]]} continue
  dict incr launches [get_full_name $start]
}
dict for {inst_name ends} $launches {
  if {[on_port_path $inst_name]} {
    puts [format "ECO %s launches %d failing paths, kept: it is on a port path" $inst_name $ends]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set clock_pin [$inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set parent_buffer ""
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isOutputSignal]} { set parent_buffer [$iterm getInst] }
  }
  if {$parent_buffer eq ""} continue
  set leaf_delay [expr {[get_property [get_pins [$leaf_buffer getName]/Y] arrival_max] - [get_property [get_pins [$leaf_buffer getName]/A] arrival_max]}]
  set input_slack [get_property [get_pins $inst_name/D] slack_max]
  if {$input_slack < 2 * $leaf_delay} {
    puts [format "ECO %s launches %d failing paths, kept: its inputs have %.1f ps of slack" $inst_name $ends $input_slack]
    continue
  }
  set launch_arrival [get_property [get_pins $inst_name/CLK] arrival_max]
  $clock_pin disconnect
  $clock_pin connect $parent_net
  set parent_output [get_pins [$parent_buffer getName]/Y]
  if {[get_property $parent_output slew_max] > $clock_max_slew && [[$parent_buffer getMaster] getName] ne $clock_root_buffer} {
    $parent_buffer swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    dict set resized $parent_buffer 1
    puts "ECO [$parent_buffer getName] becomes $clock_root_buffer for its added loads"
  }
  if {[get_property $parent_output slew_max] > $clock_max_slew} {
    $clock_pin disconnect
    set early_net [early_leaf $parent_buffer]
    $clock_pin connect $early_net
    set early_output [get_pins [[early_driver $early_net] getName]/Y]
    if {[get_property $early_output slew_max] > $clock_max_slew} {
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      if {[llength [$early_net getITerms]] == 1} {
        odb::dbInst_destroy [early_driver $early_net]
        odb::dbNet_destroy $early_net
        dict unset early_leaves $parent_buffer
      }
      puts [format "ECO %s launches %d failing paths, kept: %s would pass the tree's slew" $inst_name $ends [$early_net getName]]
      continue
    }
    set parent_net $early_net
  }
  dict set moved_nets $leaf_net 1
  dict set moved_nets $parent_net 1
  incr moved
  set gain [expr {$launch_arrival - [get_property [get_pins $inst_name/CLK] arrival_max]}]
  puts [format "ECO %s launches %d failing paths, moved to %s, %.1f ps earlier" $inst_name $ends [$parent_net getName] $gain]
}

# A clock buffer that grew pushes its neighbours aside, and every net of a cell that moved is routed again.
if {[dict size $resized] || $delayed || [dict size $early_leaves]} {
  set places {}
  foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }
  detailed_placement
  foreach inst [$block getInsts] {
    if {![dict exists $places $inst] || [dict get $places $inst] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set moved_nets [$iterm getNet] 1 }
      }
    }
  }
}
foreach net [dict keys $moved_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {$moved || $delayed} {
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
}

# REPAIR ON EXTRACTED WIRES
# The fillers are out since the moves, so that hold buffers find room; they go back before the last check of the
# routes.
repair_extracted $rules
report_stage eco

# VT RECOVERY
# Cells with setup slack to spare go back from SLVT to LVT, which leaks less; the footprints are equal, so the
# routes stay. The most slack goes first, in batches, and a batch's cells on paths that fall under the recovery
# margin go back to SLVT.
extract_parasitics -for_timing -ext_model_file $rules
set recovery_slack 40
set recovery_margin 20
set batch_size 3000
proc lvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} { return "" }
  return [[ord::get_db] findMaster $lvt_name]
}
proc cell_setup_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}
set candidates {}
foreach inst [$block getInsts] {
  if {[lvt_master $inst] eq ""} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set slack [cell_setup_slack $inst]
  if {$slack >= $recovery_slack} { lappend candidates [list $slack $inst] }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set recovered 0
set returned 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
  set batch {}
  foreach item [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
    set inst [lindex $item 1]
    set slvt_master [$inst getMaster]
    $inst swapMaster [lvt_master $inst]
    lappend batch [list $inst $slvt_master]
  }
  while {[worst_slack -max] < $recovery_margin && [llength $batch]} {
    set kept {}
    foreach item $batch {
      lassign $item inst slvt_master
      if {[cell_setup_slack $inst] < $recovery_margin} {
        $inst swapMaster $slvt_master
        incr returned
      } else {
        lappend kept $item
      }
    }
    if {[llength $kept] == [llength $batch]} break
    set batch $kept
  }
  incr recovered [llength $batch]
  puts [format "VT batch from %d: %d cells to LVT, setup WNS %.1f ps" $first [llength $batch] [worst_slack -max]]
}
puts "VT $recovered cells back to LVT, $returned returned to SLVT, of [llength $candidates] with $recovery_slack ps of slack"
report_stage vt_recovery

# FILL
filler_placement $filler_cells
check_placement -verbose
check_supplies $block
set markers [mend_routes]
puts "CHECK router markers left: $markers"

# OUTPUT
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/$top.def
write_verilog -remove_cells $filler_cells $out/$top.v
extract_final $rules
write_spef $out/$top.spef
report_stage final
