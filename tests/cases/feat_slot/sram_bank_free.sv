// Latent bank with free read data, since no bank word reaches the slot of a feature vector.
module sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  assign rd_data = $anyseq;

endmodule
