module read_sample_property (
  input logic clk,
  input logic reset,
  input logic read_en,
  input logic sample
);

  logic reset_seen = 1'b0;
  logic read_before = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    read_before <= read_en;
  end

  // From the first reset on, the record data are taken only in the cycle
  // after a read that the store performs anyway, so a store that reads in
  // every cycle delivers the same words to the same registers.
  always_comb begin
    if (reset_seen && sample) begin
      assert (read_before);
    end
  end

  // REACHED
  always_ff @(posedge clk) begin
    cover (reset_seen && sample);
  end

endmodule

bind rob read_sample_property u_retire_sample (
  .clk     (clk),
  .reset   (reset),
  .read_en (ret_rd_en),
  .sample  (arrive)
);

bind coord_tag read_sample_property u_lookup_sample (
  .clk     (clk),
  .reset   (reset),
  .read_en (lookup_rd_grant),
  .sample  (relookup_valid)
);
