source flow/setup.tcl
set mode $::env(MODE)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_db $flow_dir/place/placed.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set out $flow_dir/reports
file mkdir $out

# CONSTRAINT CHECKS
check_setup -verbose > $out/$mode.check_setup.rpt

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
puts [format "TIMING %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $setup_wns $setup_tns $hold_wns]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$mode.hold.rpt

# WORST PATHS BY UNIT
# Endpoints are grouped by the top-level instance in their name, so each unit's worst path can go to its owner.
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [$path endpoint]]
  set start [get_full_name [$path startpoint]]
  regexp {^(u_\w+)} $end -> unit
  if {![info exists unit] || ![string match u_* $unit]} { set unit ports }
  if {![dict exists $worst $unit]} { dict set worst $unit [list [$path slack] $start $end] }
  unset unit
}
set file [open $out/$mode.units.rpt w]
dict for {unit item} $worst {
  lassign $item slack start end
  puts $file [format "%-16s %8.1f  %s -> %s" $unit [expr {$slack * 1e12}] $start $end]
}
close $file
