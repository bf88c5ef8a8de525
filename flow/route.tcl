source flow/corners.tcl

# DESIGN
read_stage $flow_dir/groute/groute.odb
constrain_built_tree
set out $flow_dir/route

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
report_stage route
write_db $out/routed.odb
