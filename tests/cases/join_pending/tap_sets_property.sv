module tap_sets_property (
  input logic        clk,
  input logic [7:0]  look_uniq,
  input logic [31:0] look_set,
  input logic [63:0] look_fine_tag,
  input logic [47:0] look_coarse_tag,
  input logic [7:0]  lk_uniq,
  input logic [31:0] lk_set,
  input logic [63:0] lk_fine_tag,
  input logic [47:0] lk_coarse_tag
);

  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  // Tap arithmetic gives every distinct tile of a grid its own set, and a
  // tap that is not the first of its set shares set and tag with an earlier
  // tap. The two lookup registers are not reset but hold this after any two
  // clock cycles, so a reset of the specified length leaves them consistent
  // and the proof starts from such a state.
  function automatic logic taps_consistent(input logic [7:0] uniq, input logic [31:0] set,
                                           input logic [63:0] fine_tag, input logic [47:0] coarse_tag);
    logic [15:0] tag [8];
    logic        shared;
    taps_consistent = 1'b1;
    for (int tap = 0; tap < 4; tap++) begin
      tag[tap] = fine_tag[16*tap +: 16];
      tag[tap+4] = {4'd0, coarse_tag[12*tap +: 12]};
    end
    for (int tap = 0; tap < 8; tap++) begin
      shared = 1'b0;
      for (int other = 4 * (tap / 4); other < tap; other++) begin
        if (uniq[tap] && uniq[other] && set[4*tap +: 4] == set[4*other +: 4]) begin
          taps_consistent = 1'b0;
        end
        if (set[4*tap +: 4] == set[4*other +: 4] && tag[tap] == tag[other]) begin
          shared = 1'b1;
        end
      end
      if (!uniq[tap] && !shared) begin
        taps_consistent = 1'b0;
      end
    end
  endfunction

  always_comb begin
    if (first_step) begin
      assume (taps_consistent(look_uniq, look_set, look_fine_tag, look_coarse_tag));
      assume (taps_consistent(lk_uniq, lk_set, lk_fine_tag, lk_coarse_tag));
    end else begin
      assert (taps_consistent(look_uniq, look_set, look_fine_tag, look_coarse_tag));
      assert (taps_consistent(lk_uniq, lk_set, lk_fine_tag, lk_coarse_tag));
    end
  end

endmodule

bind coord_tag tap_sets_property u_tap_sets_property (
  .clk             (clk),
  .look_uniq       (look_uniq),
  .look_set        (look_set),
  .look_fine_tag   (look_fine_tag),
  .look_coarse_tag (look_coarse_tag),
  .lk_uniq         (lk_uniq),
  .lk_set          (lk_set),
  .lk_fine_tag     (lk_fine_tag),
  .lk_coarse_tag   (lk_coarse_tag)
);
