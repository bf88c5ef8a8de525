module unit_rules (
  input logic         clk,
  input logic         reset,
  input logic [1:0]   fill_complete,
  input logic [7:0]   fill_complete_set,
  input logic [3:0]   fill_complete_way,
  input logic [9:0]   fill_complete_entry,
  input logic [127:0] line_pending,
  input logic [4:0]   line_entry [128],
  input logic         entry_grid [24],
  input logic [1:0]   entry_way [24],
  input logic [8:0]   entry_tile_u [24],
  input logic [8:0]   entry_tile_v [24],
  input logic [23:0]  entry_live,
  input logic [23:0]  entry_done,
  input logic [7:0]   alloc_en,
  input logic [6:0]   final_line [8]
);

  // LINES TAKEN ONE CYCLE AGO
  logic [7:0] taken;
  logic [6:0] taken_line [8];

  always_ff @(posedge clk) begin
    taken <= reset ? 8'd0 : alloc_en;
    taken_line <= final_line;
  end

  // COMPLETION RULE
  // A tile completes only while its line is pending, for the entry that the
  // line waits for. That entry is live, not yet done, and names the line,
  // since the fill sequencer takes set and way from it. Its request leaves at
  // the earliest one cycle after the allocation and four beats follow, so no
  // tile completes in the cycle after its line was taken.
  logic [6:0] complete_line [2];
  logic [1:0] complete_fresh;
  logic [1:0] complete_named;
  logic [4:0] complete_entry [2];

  always_comb begin
    for (int grid = 0; grid < 2; grid++) begin
      complete_line[grid] = {1'(grid), fill_complete_set[4*grid +: 4], fill_complete_way[2*grid +: 2]};
      complete_entry[grid] = fill_complete_entry[5*grid +: 5];
      complete_named[grid] = {entry_grid[complete_entry[grid]], entry_tile_v[complete_entry[grid]][1:0],
                              entry_tile_u[complete_entry[grid]][1:0], entry_way[complete_entry[grid]]}
                             == complete_line[grid]
                             && entry_live[complete_entry[grid]] && !entry_done[complete_entry[grid]];
      complete_fresh[grid] = 1'b0;
      for (int tap = 0; tap < 8; tap++) begin
        if (taken[tap] && taken_line[tap] == complete_line[grid]) begin
          complete_fresh[grid] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (!reset && fill_complete[0]) begin
      completion_fine: assume (line_pending[complete_line[0]]
                               && fill_complete_entry[4:0] == line_entry[complete_line[0]]
                               && complete_named[0] && !complete_fresh[0]);
    end
    if (!reset && fill_complete[1]) begin
      completion_coarse: assume (line_pending[complete_line[1]]
                                 && fill_complete_entry[9:5] == line_entry[complete_line[1]]
                                 && complete_named[1] && !complete_fresh[1]);
    end
  end

endmodule

bind miss_unit unit_rules u_unit_rules (
  .clk                 (clk),
  .reset               (reset),
  .fill_complete       (fill_complete),
  .fill_complete_set   (fill_complete_set),
  .fill_complete_way   (fill_complete_way),
  .fill_complete_entry (fill_complete_entry),
  .line_pending        (line_pending),
  .line_entry          (line_entry),
  .entry_grid          (entry_grid),
  .entry_way           (entry_way),
  .entry_tile_u        (entry_tile_u),
  .entry_tile_v        (entry_tile_v),
  .entry_live          (entry_live),
  .entry_done          (entry_done),
  .alloc_en            (alloc_en),
  .final_line          (final_line)
);
