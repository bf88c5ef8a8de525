module entry_facts (
  input logic         reset,
  input logic [127:0] line_pending,
  input logic [4:0]   line_entry [128],
  input logic [23:0]  entry_done,
  input logic         entry_grid [24],
  input logic [1:0]   entry_way [24],
  input logic [8:0]   entry_tile_u [24],
  input logic [8:0]   entry_tile_v [24],
  input logic [4:0]   head_ptr,
  input logic [4:0]   entries_used
);

  logic [23:0] live;
  logic [4:0]  age;

  always_comb begin
    for (int entry = 0; entry < 24; entry++) begin
      age = 5'(entry) >= head_ptr ? 5'(entry) - head_ptr : 5'(entry) + 5'd24 - head_ptr;
      live[entry] = age < entries_used;
    end
  end

  // PENDING LINES
  // The focus line rule for every line at once, so no two pending lines
  // share an entry.
  logic [4:0] entry;

  always_comb begin
    if (!reset) begin
      for (int line = 0; line < 128; line++) begin
        entry = line_entry[line];
        if (line_pending[line]) begin
          assert (entry < 5'd24 && live[entry] && !entry_done[entry]
                                 && {entry_grid[entry], entry_tile_v[entry][1:0], entry_tile_u[entry][1:0],
                                     entry_way[entry]} == 7'(line));
        end
      end
    end
  end

endmodule

bind miss_unit entry_facts u_entry_facts (
  .reset        (reset),
  .line_pending (line_pending),
  .line_entry   (line_entry),
  .entry_done   (entry_done),
  .entry_grid   (entry_grid),
  .entry_way    (entry_way),
  .entry_tile_u (entry_tile_u),
  .entry_tile_v (entry_tile_v),
  .head_ptr     (head_ptr),
  .entries_used (entries_used)
);
