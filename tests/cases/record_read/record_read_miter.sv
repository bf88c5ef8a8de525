module record_read_miter (
  input logic        scan_en,
  input logic        wr_en,
  input logic [6:0]  wr_slot,
  input logic [63:0] wr_data,
  input logic        ret_rd_en,
  input logic [6:0]  ret_rd_slot,
  input logic        lookup_rd_en,
  input logic [6:0]  lookup_rd_slot
);

  logic [15:0] ret_rd_data;
  logic        lookup_rd_grant;
  logic [63:0] lookup_rd_data;
  logic [15:0] mutant_ret_rd_data;
  logic        mutant_lookup_rd_grant;
  logic [63:0] mutant_lookup_rd_data;

  // CLOCK
  // A formal step is half a clk period. The inputs change only after a
  // rising clk, as the registers of rob, miss_unit and coord_tag do, and
  // scan_en is 0 in functional use.
  logic clk = 1'b0;
  logic clk_before = 1'b0;

  always @($global_clock) begin
    clk <= ~clk;
    clk_before <= clk;
  end

  logic        wr_en_before;
  logic [6:0]  wr_slot_before;
  logic [63:0] wr_data_before;
  logic        ret_rd_en_before;
  logic [6:0]  ret_rd_slot_before;
  logic        lookup_rd_en_before;
  logic [6:0]  lookup_rd_slot_before;

  always @($global_clock) begin
    wr_en_before <= wr_en;
    wr_slot_before <= wr_slot;
    wr_data_before <= wr_data;
    ret_rd_en_before <= ret_rd_en;
    ret_rd_slot_before <= ret_rd_slot;
    lookup_rd_en_before <= lookup_rd_en;
    lookup_rd_slot_before <= lookup_rd_slot;
  end

  always @* begin
    assume (!scan_en);
    if (!(clk && !clk_before)) begin
      assume (wr_en == wr_en_before && wr_slot == wr_slot_before && wr_data == wr_data_before);
      assume (ret_rd_en == ret_rd_en_before && ret_rd_slot == ret_rd_slot_before);
      assume (lookup_rd_en == lookup_rd_en_before && lookup_rd_slot == lookup_rd_slot_before);
    end
  end

  record_buf u_design (
    .clk             (clk),
    .scan_en         (scan_en),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_data         (wr_data),
    .ret_rd_en       (ret_rd_en),
    .ret_rd_slot     (ret_rd_slot),
    .ret_rd_data     (ret_rd_data),
    .lookup_rd_en    (lookup_rd_en),
    .lookup_rd_slot  (lookup_rd_slot),
    .lookup_rd_grant (lookup_rd_grant),
    .lookup_rd_data  (lookup_rd_data)
  );

  record_buf_mutant u_mutant (
    .clk             (clk),
    .scan_en         (scan_en),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_data         (wr_data),
    .ret_rd_en       (ret_rd_en),
    .ret_rd_slot     (ret_rd_slot),
    .ret_rd_data     (mutant_ret_rd_data),
    .lookup_rd_en    (lookup_rd_en),
    .lookup_rd_slot  (lookup_rd_slot),
    .lookup_rd_grant (mutant_lookup_rd_grant),
    .lookup_rd_data  (mutant_lookup_rd_data)
  );

  // OUTPUTS
  // Both copies start from zeros. The read data are compared in every cycle
  // from the first read on, also in cycles where neither rob nor coord_tag
  // takes them.
  logic read_done = 1'b0;

  always @(posedge clk) begin
    if (ret_rd_en || lookup_rd_en) begin
      read_done <= 1'b1;
    end
  end

  always @* begin
    assert (lookup_rd_grant == mutant_lookup_rd_grant);
    if (read_done) begin
      assert (ret_rd_data == mutant_ret_rd_data);
      assert (lookup_rd_data == mutant_lookup_rd_data);
    end
  end

endmodule
