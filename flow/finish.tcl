source flow/corners.tcl

# DESIGN
read_stage $flow_dir/route/routed.odb
constrain_built_tree
set_repair_effort
set block [ord::get_db_block]
set out $flow_dir/finish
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
report_stage finish

# OUTPUT
write_db $out/finish.odb
