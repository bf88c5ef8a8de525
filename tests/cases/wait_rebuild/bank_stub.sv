// Stand-in for a latent bank in the fill task: the bank's macro is not in
// the proof, and its read data is left undriven, so it is free.
module sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);
endmodule
