module write_gate_check #(
  parameter bit SCAN_FREE = 1'b0
) (
  input logic        scan_en,
  input logic        wr_en,
  input logic [6:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic        rd_en,
  input logic [6:0]  rd_addr
);

  logic [63:0] rd_data;

`include "environment.vh"

  sram_2p u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
