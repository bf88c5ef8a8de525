source flow/corners.tcl

# DESIGN
read_stage $flow_dir/route/routed.odb
constrain_built_tree
set_repair_effort
set block [ord::get_db_block]
set out $flow_dir/final
set rules $platform/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
repair_extracted $rules
report_stage routed

# FILL
# Fillers only: decap cells added after routing can break the spacing to wires that are already there.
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
