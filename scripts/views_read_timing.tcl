source flow/settings.tcl
set views $::env(VIEWS)
set work $::env(WORK)
set kind $::env(KIND)
set corner_name $::env(CORNER)
set top pattie_ndc
file mkdir $work

proc fail {message} {
  puts "READ FAIL $message"
  exit 1
}

proc read_kit {corner_name} {
  global lib_dir macro_masters
  read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner_name}_nldm_220123.lib
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_name}_nldm_211120.lib.gz
  }
  foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
}

proc read_block_netlist {} {
  global views top
  read_verilog $views/$top.v
  if {![link_design $top]} { fail "netlist $views/$top.v does not link" }
  set cells [llength [get_cells *]]
  set macros [llength [get_cells -filter "ref_name =~ fake*"]]
  puts "READ netlist $cells instances, $macros macros, [llength [get_ports *]] ports"
}

if {$kind eq "model"} {
  # TIMING MODEL UNDER A WRAPPER
  # The wrapper takes its ports from the netlist view, so a pin that the model lacks fails the link.
  set library ${top}_$corner_name
  read_liberty $views/$library.lib
  if {[get_lib_cells -quiet $library/$top] eq ""} { fail "$views/$library.lib holds no cell $top" }

  set input [open $views/$top.v]
  set header {}
  set ports {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend header $line
      lappend ports $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $input
  set wrapper [open $work/model_top.v w]
  puts $wrapper "module model_top ([join $ports {, }]);"
  puts $wrapper [join $header \n]
  puts $wrapper " $top block ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/model_top.v
  if {![link_design model_top]} { fail "the wrapper of $library does not link" }
  puts "READ model $library linked under a wrapper of [llength [get_ports *]] ports"

  create_clock -name clk_core -period 943 [get_ports clk_core]
  create_clock -name clk_reg -period 5000 [get_ports clk_reg]
  set_clock_groups -asynchronous -group clk_core -group clk_reg
  set_input_delay -clock clk_core 0 [get_ports -filter "direction == input" {hit_* res_* req_* fill_* scan_* rst_core_n}]
  set_input_delay -clock clk_reg 0 [get_ports -filter "direction == input" {reg_* rst_reg_n}]
  set_output_delay -clock clk_core 0 [get_ports -filter "direction == output" {hit_* res_* req_* fill_* scan_*}]
  set_output_delay -clock clk_reg 0 [get_ports -filter "direction == output" {reg_*}]

  # The model's clock tree arcs give the latency from each clock pin to the registers. A model without them
  # would leave the top's tree to balance the block's clock pins against nothing.
  set latencies {}
  foreach clock {clk_core clk_reg} {
    report_clock_latency -include_internal_latency -clock $clock > $work/latency_$clock.rpt
    set report [read [set file [open $work/latency_$clock.rpt]]]
    close $file
    puts $report
    if {![regexp {([-0-9.]+)\s+([-0-9.]+) internal clock latency} $report -> early late] || $late <= 0} {
      fail "$library has no clock tree latency on $clock"
    }
    lappend latencies [format "%s %.1f to %.1f ps" $clock $early $late]
  }
  puts "READ model $corner_name clock latency [join $latencies {, }]"
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  puts [format "READ model %s setup WNS %.1f ps, hold WNS %.1f ps" $corner_name [worst_slack -max] [worst_slack -min]]
  exit 0
}

read_kit $corner_name
read_block_netlist

if {$kind eq "netlist"} {
  # NETLIST, PARASITICS AND MODE CONSTRAINTS
  set mode $::env(MODE)
  read_spef $views/$top.spef
  report_parasitic_annotation -report_unannotated > $work/annotation.rpt
  set annotation [read [set file [open $work/annotation.rpt]]]
  close $file
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found} $annotation -> count names]} {
    fail "no count of unannotated drivers in the parasitics report"
  }

  # A driver without parasitics fails only where its net has loads. Outputs left open, such as a half adder's
  # unused carry, have none.
  set loaded [lmap name $names {
    set net [[get_pins $name] net]
    expr {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ? $name : [continue]}
  }]
  if {[llength $loaded]} { fail "[llength $loaded] loaded nets have no parasitics in $top.spef, [lindex $loaded 0] first" }
  puts "READ parasitics of every loaded net, $count open outputs without"
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/$top.$mode.sdc"}]
  read_sdc $sdc
  with_output_to_variable setup { check_setup -verbose }
  if {[string trim $setup] ne ""} {
    puts $setup
    fail "check_setup finds the gaps above in [file tail $sdc]"
  }
  report_checks -path_delay max -group_path_count 1
  report_checks -path_delay min -group_path_count 1
  puts [format "READ netlist %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, check_setup clean" $mode $corner_name \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

  # In shift the clock gates' enables come from scan_en and must be timed too.
  if {$mode eq "shift"} {
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
    if {![llength $enables]} { fail "no clock gate enable in the netlist" }
    set worst {}
    foreach delay {max min} {
      set ends [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $delay -group_path_count 1]
      if {![llength $ends]} { fail "no $delay path from scan_en to a clock gate enable in shift" }
      lappend worst [get_property [lindex $ends 0] slack]
      report_checks -from [get_ports scan_en] -to $enables -path_delay $delay
    }
    puts [format "READ netlist shift %s scan_en to %d clock gate enables setup WNS %.1f ps, hold WNS %.1f ps" \
      $corner_name [llength $enables] {*}$worst]
  }
} elseif {$kind eq "activity"} {
  # POWER-VIRUS ACTIVITY
  set window [open $views/$top.virus_window.csv]
  gets $window
  lassign [split [gets $window] ,] test seed period scope start end
  close $window
  read_sdc $views/$top.func.sdc
  read_spef $views/$top.spef
  exec gzip -dc $views/$top.virus.vcd.gz > $work/virus.vcd
  source $::env(ACTIVITY_HOOKS)
  read_net_activity $work/virus.vcd $scope
  file delete $work/virus.vcd
  report_activity_annotation > $work/activity.rpt
  report_power > $work/power.rpt
  foreach name {activity power} {
    set $name [read [set file [open $work/$name.rpt]]]
    close $file
    puts [set $name]
  }
  if {![regexp {vcd\s+(\d+)\s+unannotated\s+(\d+)} $activity -> annotated unannotated]} {
    fail "no count of annotated pins in the activity report"
  }
  if {$unannotated} { fail "$unannotated pins of the netlist get no activity from the dump" }
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total]} { fail "no total in the power report" }
  puts [format "READ activity %s window %s to %s ns, %d pins from the dump, %d without, total power %.1f mW" \
    $corner_name $start $end $annotated $unannotated [expr {$total * 1e3}]]
}
