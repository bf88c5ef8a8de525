module ack_wait_property (
  input logic clk,
  input logic reset,
  input logic request_seen,
  input logic port_req,
  input logic reg_ack,
  input logic ack_seen
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // From the first reset of the register side on, the acknowledge that start
  // waits for is already low whenever an access could start, so the term
  // ~ack_seen never decides anything.
  always_comb begin
    if (reset_seen) begin
      assert (!(request_seen && !port_req && !reg_ack && ack_seen));
    end
  end

endmodule

bind reg_port ack_wait_property u_ack_wait_property (
  .clk          (clk),
  .reset        (reset),
  .request_seen (request_seen),
  .port_req     (port_req),
  .reg_ack      (reg_ack),
  .ack_seen     (ack_seen)
);
