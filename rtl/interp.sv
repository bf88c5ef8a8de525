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

  // BLEND ALONG U

  logic [1:0] fu;
  logic [2:0] fu_rest;                  // 4 - fu

  assign fu = tap_frac[1:0];
  assign fu_rest = 3'd4 - {1'b0, fu};

  logic              row_valid;
  logic              row_grid;
  logic [6:0]        row_slot;
  logic [1:0]        row_material;
  logic [1:0]        row_fv;
  logic signed [9:0] row_low [8];       // (4-fu) t00 + fu t10
  logic signed [9:0] row_high [8];      // (4-fu) t01 + fu t11

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      row_grid <= tap_grid;
      row_slot <= tap_slot;
      row_material <= tap_material;
      row_fv <= tap_frac[3:2];
      for (int f = 0; f < 8; f++) begin
        row_low[f] <= $signed({1'b0, fu_rest}) * $signed(tap_data[8*f +: 8])
                    + $signed({2'b0, fu}) * $signed(tap_data[64 + 8*f +: 8]);
        row_high[f] <= $signed({1'b0, fu_rest}) * $signed(tap_data[128 + 8*f +: 8])
                     + $signed({2'b0, fu}) * $signed(tap_data[192 + 8*f +: 8]);
      end
    end
  end

  // BLEND ALONG V AND ROUND

  logic [2:0]         fv_rest;
  logic signed [12:0] blend_sum [8];
  logic [63:0]        blend_x;

  assign fv_rest = 3'd4 - {1'b0, row_fv};

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      blend_sum[f] = $signed({1'b0, fv_rest}) * row_low[f] + $signed({2'b0, row_fv}) * row_high[f] + 13'sd8;
      blend_x[8*f +: 8] = 8'(blend_sum[f] >>> 4);
    end
  end

  // FEATURE VECTOR
  // The fine half stays in feat_x until the coarse grid of the same hit
  // completes the vector.

  always_ff @(posedge clk) begin
    if (reset) begin
      feat_valid <= 1'b0;
    end else begin
      feat_valid <= row_valid & row_grid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid & ~row_grid) begin
      feat_x[63:0] <= blend_x;
    end
    if (row_valid & row_grid) begin
      feat_x[127:64] <= blend_x;
      feat_slot <= row_slot;
      feat_material <= row_material;
    end
  end

  // ASSERTIONS

  logic       fine_held;
  logic [6:0] fine_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_held <= 1'b0;
    end else if (row_valid) begin
      fine_held <= ~row_grid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid & ~row_grid) begin
      fine_slot <= row_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && row_valid) begin
      assert (row_grid == fine_held)
        else $error("interp: grids out of order");
      assert (!row_grid || row_slot == fine_slot)
        else $error("interp: coarse grid of another hit");
    end
  end

endmodule
