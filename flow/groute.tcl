source flow/corners.tcl

# DESIGN
read_stage $flow_dir/cts/cts.odb
constrain_built_tree
set_repair_effort
set block [ord::get_db_block]
set out $flow_dir/groute

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies $block
global_route -end_incremental
estimate_parasitics -global_routing
report_stage groute_repaired
write_db $out/groute.odb

