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

  // PARAMETER STORE

  logic [63:0] params;

  sram_2p u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (dec_valid),
    .wr_addr (dec_slot),
    .wr_data (dec_params),
    .rd_en   (ret_rd_en),
    .rd_addr (ret_rd_slot),
    .rd_data (params)
  );

  // RETIREMENT
  // The head is read when it is done and the result register is free with
  // no read in flight. A head decoded in this cycle is read from the next,
  // after its write, without waiting for its done bit.

  logic [127:0] done;
  logic [6:0]   head;
  logic         head_done;
  logic         head_decoded;
  logic         arrive;
  logic         issue;

  assign head_decoded = dec_valid & (dec_slot == head);
  assign head_done = done[head] | head_decoded;
  assign issue = head_done & ~res_valid & ~ret_rd_en & ~arrive;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= '0;
      head <= 7'd0;
      ret_rd_en <= 1'b0;
      arrive <= 1'b0;
    end else begin
      if (dec_valid & ~(issue & head_decoded)) begin
        done[dec_slot] <= 1'b1;
      end
      if (issue) begin
        done[head] <= 1'b0;
        head <= head + 7'd1;
      end
      ret_rd_en <= issue;
      arrive <= ret_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ret_rd_slot <= head;
    end
  end

  // RESULT PORT

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      retire <= 1'b0;
    end else begin
      if (arrive) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      retire <= res_valid & res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      res_data <= {ret_rd_data, params};
    end
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(dec_valid && done[dec_slot]))
        else $error("rob: slot decoded twice");
      assert (!(arrive && res_valid))
        else $error("rob: result register overrun");
    end
  end

endmodule
