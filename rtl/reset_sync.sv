// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,   // raw, asynchronous
  output logic reset
);

  logic capture;

  // Both edges go through two flops, so the reset is asserted two edges after
  // rst_n falls and released two edges after it rises.
  always_ff @(posedge clk) begin
    capture <= ~rst_n;
    reset <= capture;
  end

endmodule
