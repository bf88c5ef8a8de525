proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc span {edge from to} { format "%s:%.2f-%.2f" $edge $from $to }

# WEST EDGE
# Results leave low on the edge beside the reorder buffer; hits enter high, next to the record buffer and the
# tag lookup. The core clock and reset enter between them.
set_io_pin_constraint -pin_names [ports {res_valid res_ready res_data[*]}] -region [span left $core_south [expr {0.42 * $height}]]
set_io_pin_constraint -pin_names [ports {clk_core rst_core_n}] -region [span left [expr {0.44 * $height}] [expr {0.50 * $height}]]
set_io_pin_constraint -pin_names [ports {hit_valid hit_ready hit_data[*]}] -region [span left [expr {0.52 * $height}] [expr {0.96 * $height}]]

# NORTH EDGE OF THE WEST ARM
set_io_pin_constraint -pin_names [ports {req_valid req_ready req_data[*] fill_valid fill_ready fill_data[*]}] \
  -region [span top [expr {0.02 * $width}] [expr {$half_width - 2}]]

# SOUTH EDGE
# The register port enters under the register file, west of the weight store; scan pins take the west part.
set_io_pin_constraint -pin_names [ports {clk_reg rst_reg_n reg_req reg_ack reg_we reg_addr[*] reg_wdata[*] reg_rdata[*]}] \
  -region [span bottom $half_width [expr {$width - 45}]]
set_io_pin_constraint -pin_names [ports {scan_en scan_in[*] scan_out[*]}] \
  -region [span bottom [expr {0.12 * $width}] [expr {$half_width - 4}]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
