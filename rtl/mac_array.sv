// Multiply-accumulate array running the 16-16-8 material decoder.
module mac_array #(
  parameter int MACS = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         feat_valid,
  input  logic [6:0]   feat_slot,
  input  logic [1:0]   feat_material,
  input  logic [127:0] feat_x,
  output logic         blend_credit,
  input  logic [31:0]  cfg_shift,
  input  logic         wst_req,
  input  logic         wst_we,
  input  logic [5:0]   wst_word,
  input  logic [255:0] wst_wdata,
  output logic         wst_done,
  output logic [255:0] wst_rdata,
  output logic         dec_valid,
  output logic [6:0]   dec_slot,
  output logic [63:0]  dec_params
);

endmodule
