// Register-port side of the four-phase register handshake.
module reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        port_req,     // to the core, through its synchronizer
  output logic        port_we,
  output logic [11:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        core_ack,     // from the core, asynchronous
  input  logic [31:0] core_rdata
);

  logic request_seen;
  logic ack_seen;
  logic start;
  logic finish;

  // The acknowledge synchronizer is never reset, so that the acknowledge of
  // an access abandoned by a reset of this side is seen as soon as it ends.
  sync_bit u_ack_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // HANDSHAKE
  // An access starts only while the core's acknowledge is low. After a reset
  // of this side, that keeps a new access out until the core has finished
  // the one that was abandoned. The acknowledge also waits for reg_req
  // itself, because a host in reset can drop it before this side is reset.

  assign start = request_seen & ~port_req & ~reg_ack & ~ack_seen;
  assign finish = port_req & ack_seen & reg_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      port_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (start) begin
        port_req <= 1'b1;
      end
      if (finish) begin
        port_req <= 1'b0;
        reg_ack <= 1'b1;
      end
      if (reg_ack & ~request_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The command stays in these registers until the core has acknowledged it.
  always_ff @(posedge clk) begin
    if (start) begin
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // A write leaves the read data alone. The core's copy may still hold a read
  // that a reset of this side abandoned.
  always_ff @(posedge clk) begin
    if (finish & ~port_we) begin
      reg_rdata <= core_rdata;
    end
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(port_req && reg_ack))
        else $error("reg_port: acknowledge with the request still out");
    end
  end

endmodule
