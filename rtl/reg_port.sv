// Register-port side of the four-phase register handshake.
module reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        port_req,     // to the core, through its synchronizer
  output logic        port_we,
  output logic [11:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        core_ack,     // from the core, asynchronous
  input  logic [31:0] core_rdata
);

endmodule
