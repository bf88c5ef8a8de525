# CLOCK TREE
# The layout tool bounds skew and clock-pin slew in the tree builder itself.
proc build_clock_tree {} {
  global clock_root_buffer clock_buffers clock_max_skew clock_max_slew clock_cluster_size clock_cluster_diameter
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
}

# REPAIR
# Area is cheap in this core, so the repair may spend it on every end that can still close.
proc set_repair_effort {} {
  global area_per_period
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}

# Repairs on extracted wires, reroutes and extracts again, and undoes rounds that lose.
proc repair_extracted {rules} {
  global setup_margin hold_margin
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# ROUTING
proc mend_routes {} {
  finish_route
}

# Extraction goes on past shorts and opens, so that a dirty layout still gets its SPEF; sign-off judges them.
proc extract_final {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
