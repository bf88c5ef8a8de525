source flow/settings.tcl
if {[info exists ::env(CORNER)]} { set timing_corners [list $::env(CORNER)] }
set flow_dir $::env(FLOW_DIR)
set top pattie_ndc
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

# LIBRARIES
# From the clock tree on, one session carries the slow corner for setup and the fast one for hold. The macros have
# a typical view only, which serves both corners under its own derate.
define_corners {*}$timing_corners
set corner_libraries {}
foreach corner_name $timing_corners {
  set files [list $lib_dir/asap7sc7p5t_SEQ_LVT_${corner_name}_nldm_220123.lib]
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner_name}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner_name}_nldm_211120.lib.gz
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  foreach file $files {
    read_liberty -corner $corner_name $file
  }
  dict set corner_libraries $corner_name $files
}

# LAYOUT VIEWS
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }

# MODES
# The corners above time the functional mode. The shift mode gets a scene at each corner as well, because there the
# two clocks come from one source and the short clk_reg tree launches into the core about 220 ps before clk_core
# captures. Hold repair then pads the crossing paths, which the functional mode bounds by set_max_delay alone.
proc read_shift_mode {} {
  global timing_corners corner_libraries
  read_sdc -mode shift constraints/shift.sdc
  if {"shift_[lindex $timing_corners 0]" in [lmap scene [sta::scenes] { $scene name }]} return
  foreach corner_name $timing_corners {
    define_scene shift_$corner_name -mode shift -liberty [dict get $corner_libraries $corner_name]
  }
}

# Reads a saved stage with both modes. The flow times scan_en as a live input in the functional mode, as at
# placement.
proc read_stage {odb} {
  global platform signal_layers clock_layers dont_use_cells
  set_mode func
  read_db $odb
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  read_shift_mode
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which the drop analysis needs.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# Reads the constraints again once the tree is built, so that port budgets count from the mean clock arrival.
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  read_shift_mode
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Every cell added since placement must sit on both supply nets.
proc check_supplies {block} {
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}

# One line of figures a stage, picked up by make and the run table.
proc report_stage {stage} {
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set setup [worst_slack -max -scene $scene_name]
    set tns [total_negative_slack -max -scene $scene_name]
    set hold [worst_slack -min -scene $scene_name]
    puts [format "TIMING %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $scene_name $setup $tns $hold]
  }
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + [$master getArea]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "TIMING %s cells %d, cell area %.1f um2" $stage $cells [expr {$area / double($dbu * $dbu)}]]
}
