# CLOCKS
create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# HIT PORT
set_input_delay {*}$core -max 380 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 380 [get_ports hit_ready]
set_output_delay {*}$core -min 0 [get_ports hit_ready]

# RESULT PORT
set_input_delay {*}$core -max 425 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 425 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# LINE REQUEST PORT
set_input_delay {*}$core -max 470 [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]
set_output_delay {*}$core -max 470 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]

# FILL PORT
set_input_delay {*}$core -max 510 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 510 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# REGISTER PORT
set_input_delay {*}$reg -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Chain 15 ends on the clk_reg flip-flops behind its lockup latch, so its output belongs to clk_reg.
set_input_delay {*}$core -max 283 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 283 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$reg -max 1500 [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous inputs, each taken by a two-stage synchronizer in its own domain, and rst_reg_n also
# by one in the core domain, which keeps the core side of the register handshake idle. The bound keeps every
# synchronizer's first stage within one core period of the pin, and hold has no meaning for an asynchronous edge.
# The zero input delay only gives the timer a start for the bound.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# REGISTER PORT CROSSING
# The request and acknowledge flags cross through two-stage synchronizers, and the address, write flag, write data
# and read data are held in the sending domain until the flag has crossed. A bound of one core period keeps every
# crossing wire shorter than the handshake's settling time, and hold does not apply between asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
