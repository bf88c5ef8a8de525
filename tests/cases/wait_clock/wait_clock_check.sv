module wait_clock_check #(
  parameter bit FREE_INPUTS = 1'b0,
  parameter bit SCAN_FREE = 1'b0
) (
  input logic         reset,
  input logic         scan_en,
  input logic [971:0] stimulus
);

`include "environment.vh"

  wait_clock_unit u_design (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .stimulus (stimulus)
  );

endmodule
