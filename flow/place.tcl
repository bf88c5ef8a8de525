source flow/setup.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_db $flow_dir/floorplan/floorplan.odb
read_sdc constraints/func.sdc
# The flow times scan_en as a live input, so that shift paths and the enable tree are repaired with the rest.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# scan_en reaches every flip-flop and clock gate. A fan-out limit for this step makes the repair build a tree for
# it and for the other wide nets.
set_max_fanout $scan_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# SUPPLY CHECK
# Every cell that the steps above added must sit on both supply nets, and each net must be one connected grid.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUT
set out $flow_dir/place
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
