// Reorder buffer returning results in acceptance order.
module rob (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [6:0]  dec_slot,
  input  logic [63:0] dec_params,
  output logic        ret_rd_en,
  output logic [6:0]  ret_rd_slot,
  input  logic [15:0] ret_rd_data,   // {material, tag}, the cycle after ret_rd_en
  output logic        res_valid,
  input  logic        res_ready,
  output logic [79:0] res_data,
  output logic        retire
);

endmodule
