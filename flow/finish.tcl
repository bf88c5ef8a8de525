source flow/corners.tcl

# DESIGN
read_stage $flow_dir/route/routed.odb
constrain_built_tree
set_opt_config -area_per_period $area_per_period -close_reachable 1
set block [ord::get_db_block]
set out $flow_dir/final
set rules $platform/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
report_stage routed

# FILL
# Fillers only: decap cells added after routing can break the spacing to wires that are already there.
filler_placement $filler_cells
check_placement -verbose
check_supplies $block
set markers [finish_route]
puts "CHECK router markers left: $markers"

# OUTPUT
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/$top.def
write_verilog -remove_cells $filler_cells $out/$top.v
# Extraction goes on past shorts and opens, so that a dirty layout still gets its SPEF; sign-off judges them.
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $out/$top.spef
report_stage final
