module entry_invariants (
  input logic         clk,
  input logic         reset,
  input logic [127:0] line_pending,
  input logic [4:0]   line_entry [128],
  input logic [23:0]  entry_done,
  input logic         entry_grid [24],
  input logic [1:0]   entry_way [24],
  input logic [8:0]   entry_tile_u [24],
  input logic [8:0]   entry_tile_v [24],
  input logic [4:0]   head_ptr,
  input logic [4:0]   tail_ptr,
  input logic [4:0]   entries_used,
  input logic [4:0]   entries_free
);

  // LIVE ENTRIES
  logic [23:0] live;
  logic [4:0]  age;
  logic [5:0]  tail_sum;

  always_comb begin
    for (int entry = 0; entry < 24; entry++) begin
      age = 5'(entry) >= head_ptr ? 5'(entry) - head_ptr : 5'(entry) + 5'd24 - head_ptr;
      live[entry] = age < entries_used;
    end
    tail_sum = 6'(head_ptr) + 6'(entries_used);
  end

  // TABLE COUNTERS
  always_comb begin
    if (!reset) begin
      table_counts: assert (entries_used <= 5'd24 && entries_free == 5'd24 - entries_used
                            && head_ptr < 5'd24
                            && 6'(tail_ptr) == (tail_sum >= 6'd24 ? tail_sum - 6'd24 : tail_sum));
      idle_not_done: assert ((entry_done & ~live) == 24'd0);
    end
  end

endmodule

bind miss_unit entry_invariants u_entry_invariants (
  .clk          (clk),
  .reset        (reset),
  .line_pending (line_pending),
  .line_entry   (line_entry),
  .entry_done   (entry_done),
  .entry_grid   (entry_grid),
  .entry_way    (entry_way),
  .entry_tile_u (entry_tile_u),
  .entry_tile_v (entry_tile_v),
  .head_ptr     (head_ptr),
  .tail_ptr     (tail_ptr),
  .entries_used (entries_used),
  .entries_free (entries_free)
);
