// SLOT COUNTER
function automatic logic in_flight(input logic [6:0] slot, input logic [6:0] oldest, input logic [7:0] count);
  logic [6:0] offset;
  offset = slot - oldest;
  in_flight = 8'(offset) < count;
endfunction

always_comb begin
  if (!reset) begin
    slot_count: assert (stat_inflight <= 8'd128 && u_coord_tag.next_slot - oldest_slot == stat_inflight[6:0]
                        && (!hit_ready || stat_inflight <= 8'd127));
  end
end

// FOCUS SLOT FLAGS
// A flagged focus slot is in flight. In the lookup path it is in flight, not
// flagged, and in one place only.
always_comb begin
  if (!reset) begin
    focus_flags: assert (!(focus_waiting && focus_retry));
    focus_flagged: assert (!(focus_waiting || focus_retry) || in_flight(focus_slot, oldest_slot, stat_inflight));
    for (int place = 0; place < 6; place++) begin
      if (held[place] && held_slot[place] == focus_slot) begin
        assert (in_flight(focus_slot, oldest_slot, stat_inflight) && !focus_waiting && !focus_retry);
      end
      for (int other = place + 1; other < 6; other++) begin
        if (held[place] && held[other] && held_slot[place] == focus_slot) begin
          assert (held_slot[other] != focus_slot);
        end
      end
    end
  end
end

// SETTLING
// The record registers of the lookup path are not reset. Two cycles after
// reset each one holds what the stage before it passed on.
always_comb begin
  if (!reset) begin
    look_settled: assert (!u_coord_tag.look_valid || !prev_reset);
    lookup_settled: assert (!lk_valid || (!prev_reset && !prev2_reset));
    focus_settled: assert (!focus_waiting || (!prev_reset && !prev2_reset));
  end
end
