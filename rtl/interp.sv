// Bilinear blend of the latent taps, one grid a cycle.
module interp (
  input  logic         clk,
  input  logic         reset,
  input  logic         tap_valid,
  input  logic         tap_grid,        // 0 fine, 1 coarse
  input  logic [6:0]   tap_slot,
  input  logic [1:0]   tap_material,
  input  logic [3:0]   tap_frac,        // {fv, fu}
  input  logic [255:0] tap_data,        // t00, t10, t01, t11 from bit 0
  output logic         feat_valid,
  output logic [6:0]   feat_slot,
  output logic [1:0]   feat_material,
  output logic [127:0] feat_x           // x[0] in the low byte
);

  always_ff @(posedge clk) begin
    if (reset) begin
      feat_valid <= 1'b0;
    end else begin
      feat_valid <= 1'b0;
    end
  end

  assign feat_slot = '0;
  assign feat_material = '0;
  assign feat_x = '0;

endmodule
