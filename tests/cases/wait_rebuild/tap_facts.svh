// PENDING LINES OF THE LOOKUP
// The entry rule for the line of each distinct pending tap of the lookup
// stage: the line waits for a live entry that is not done and names the
// line. The rule is proved for a free constant line, so it holds for these.
logic [4:0] tap_entry;

always_comb begin
  if (!reset) begin
    for (int tap = 0; tap < 8; tap++) begin
      tap_entry = u_miss_unit.line_entry[u_miss_unit.final_line[tap]];
      if (lk_uniq[tap] && u_miss_unit.class_pending[tap] && line_pending[u_miss_unit.final_line[tap]]) begin
        assert (tap_entry < 5'd24 && u_miss_unit.entry_live[tap_entry] && !u_miss_unit.entry_done[tap_entry]
                && {u_miss_unit.entry_grid[tap_entry], u_miss_unit.entry_tile_v[tap_entry][1:0],
                    u_miss_unit.entry_tile_u[tap_entry][1:0], u_miss_unit.entry_way[tap_entry]}
                   == u_miss_unit.final_line[tap]);
      end
    end
  end
end
