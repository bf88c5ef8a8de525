module join_pending_property (
  input logic       clk,
  input logic       reset,
  input logic [7:0] lk_hit,
  input logic [7:0] lk_pending,
  input logic [7:0] prev_match,
  input logic [7:0] prev_match_tag
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // REACHED
  always_comb begin
    if (reset_seen && !reset) begin
      cover (!lk_hit[0] && !lk_pending[0] && prev_match[0] && prev_match_tag[0]);
      cover (!lk_hit[5] && !lk_pending[5] && prev_match[5] && prev_match_tag[5]);
      cover (lk_pending[0] && prev_match[0]);
    end
  end

endmodule

bind miss_unit join_pending_property u_join_pending_property (
  .clk            (clk),
  .reset          (reset),
  .lk_hit         (lk_hit),
  .lk_pending     (lk_pending),
  .prev_match     (prev_match),
  .prev_match_tag (prev_match_tag)
);
