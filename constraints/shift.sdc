# CLOCKS
# The tester gives both clocks from one 10 ns source in shift, so they are timed together and the lockup latch
# between the two parts of chain 15 is checked for setup and hold.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Every scan flip-flop takes its scan input. The case value sits on the flip-flops' SE pins and not on scan_en,
# because a constant SE on a clock gate resolves the gate's conditional clock arcs, of which the library gives the
# falling edge only, and some timers then leave the gated flip-flops without a rising clock edge. The gates' enables
# are timed from scan_en instead.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

source constraints/common.sdc
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# CORE PORTS
set core_inputs [get_ports {hit_valid hit_data[*] res_ready req_ready fill_valid fill_data[*] scan_en scan_in[*]}]
set core_outputs [get_ports {hit_ready res_valid res_data[*] req_valid req_data[*] fill_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$reg -max 3000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 3000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# RESETS
# The tester holds both resets off while it shifts, so they are timed here as plain inputs of their synchronizers.
set_input_delay {*}$core -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg -max 3000 [get_ports rst_reg_n]
set_input_delay {*}$reg -min 0 [get_ports rst_reg_n]
