// Two-flop synchronizer for one level signal.
module sync_bit (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
      q <= 1'b0;
    end else begin
      capture <= d;
      q <= capture;
    end
  end

endmodule
