// PENDING FOCUS LINE
// A pending line waits for a live entry that is not done, and that entry
// names the line. It is checked for one free constant line.
logic [6:0] focus_line_hold;
logic [4:0] focus_line_entry;

always_ff @(posedge clk) begin
  focus_line_hold <= focus_line;
end

assign focus_line_entry = u_miss_unit.line_entry[focus_line];

always_comb begin
  if (!first_step) begin
    assume (focus_line == focus_line_hold);
  end
  if (!reset && line_pending[focus_line]) begin
    focus_pending: assert (focus_line_entry < 5'd24 && u_miss_unit.entry_live[focus_line_entry]
                           && !u_miss_unit.entry_done[focus_line_entry]
                           && {u_miss_unit.entry_grid[focus_line_entry], u_miss_unit.entry_tile_v[focus_line_entry][1:0],
                               u_miss_unit.entry_tile_u[focus_line_entry][1:0], u_miss_unit.entry_way[focus_line_entry]}
                              == focus_line);
  end
end
