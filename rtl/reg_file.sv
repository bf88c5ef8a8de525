// Core side of the register port: control registers and weight-store access.
module reg_file #(
  parameter int MACS = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_req,        // asynchronous, from reg_port
  input  logic         port_we,
  input  logic [11:0]  port_addr,
  input  logic [31:0]  port_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic         cfg_enable,
  output logic         cfg_invalidate,
  output logic [383:0] cfg_base,
  output logic [31:0]  cfg_shift,
  input  logic [7:0]   stat_inflight,
  input  logic [4:0]   stat_entries,
  input  logic         fill_error,
  output logic         wst_req,
  output logic         wst_we,
  output logic [5:0]   wst_word,
  output logic [255:0] wst_wdata,
  input  logic         wst_done,
  input  logic [255:0] wst_rdata
);

endmodule
