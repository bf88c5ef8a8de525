// FILL RULES
// Only in the fill tasks. The request table sends its entries in table order,
// and the fill sequencer receives them in the same order, four beats each,
// into the latent cache's fill buffer, which writes each grid's oldest beat
// first. A tile completes when its fourth beat is written. These rules lead
// to the completion rule, which the other tasks take.
function automatic logic [4:0] fill_age(input logic [4:0] entry, input logic [4:0] head);
  fill_age = entry >= head ? entry - head : entry + 5'd24 - head;
endfunction

logic [4:0] sent_count;        // entries whose request has gone to the port
logic [4:0] received_count;    // entries with all four beats received
logic [6:0] entry_line [24];
logic [23:0] entry_sent;
logic [23:0] entry_received;
logic [4:0] entry_age [24];

always_comb begin
  sent_count = u_miss_unit.entries_used - u_miss_unit.entries_unsent;
  received_count = sent_count - u_miss_unit.entries_outstanding - 5'(u_miss_unit.req_valid);
  for (int entry = 0; entry < 24; entry++) begin
    entry_age[entry] = fill_age(5'(entry), u_miss_unit.head_ptr);
    entry_sent[entry] = entry_age[entry] < sent_count;
    entry_received[entry] = entry_age[entry] < received_count;
    entry_line[entry] = {u_miss_unit.entry_grid[entry], u_miss_unit.entry_tile_v[entry][1:0],
                         u_miss_unit.entry_tile_u[entry][1:0], u_miss_unit.entry_way[entry]};
  end
end

// TABLE POINTERS
// The send and receive pointers run from the head in table order, and a
// beat is in progress only while a request is outstanding.
logic rule_pointers;
logic rule_lines;
logic rule_done;
logic rule_count;
logic rule_beats;
logic rule_order;
logic rule_taken;
logic rule_complete;
logic [7:0] fill_now;          // each rule group holds now
logic [7:0] fill_was;          // and held one cycle earlier

assign fill_now = {rule_complete, rule_taken, rule_order, rule_beats, rule_count, rule_done, rule_lines, rule_pointers};

always_comb begin
  rule_pointers = reset || (u_miss_unit.entries_unsent <= u_miss_unit.entries_used
                           && 6'(u_miss_unit.entries_outstanding) + 6'(u_miss_unit.req_valid) <= 6'(sent_count)
                           && u_miss_unit.send_ptr < 5'd24 && u_miss_unit.receive_ptr < 5'd24
                           && fill_age(u_miss_unit.send_ptr, u_miss_unit.head_ptr) == (sent_count == 5'd24 ? 5'd0 : sent_count)
                           && fill_age(u_miss_unit.receive_ptr, u_miss_unit.head_ptr)
                              == (received_count == 5'd24 ? 5'd0 : received_count)
                           && (u_miss_unit.receive_beat == 2'd0 || u_miss_unit.entries_outstanding != 5'd0));
end

// ENTRIES AND THEIR LINES
// A live entry that is not done keeps its line pending and is the entry that
// the line waits for. A done entry has all its beats received.
always_comb begin
  rule_lines = 1'b1;
  rule_done = 1'b1;
  for (int entry = 0; entry < 24; entry++) begin
    if (!reset && u_miss_unit.entry_live[entry] && !u_miss_unit.entry_done[entry]
        && !(line_pending[entry_line[entry]] && u_miss_unit.line_entry[entry_line[entry]] == 5'(entry))) begin
      rule_lines = 1'b0;
    end
    if (!reset && u_miss_unit.entry_done[entry] && !entry_received[entry]) begin
      rule_done = 1'b0;
    end
  end
end

// FILL BUFFER
// The buffer's count matches its valid beats, and it takes a beat only
// with room. Each beat belongs to a live entry that is not done, has been
// sent and is received or being received, and carries that entry's grid,
// set and way; a beat of the entry being received has a quad below the next
// one. Two beats of one entry have different quads, and the lower quad is
// the older beat.
logic [4:0] beat_entry [4];
logic [1:0] beat_quad [4];
logic [3:0] beat_right;
logic       beats_ordered;

always_comb begin
  beats_ordered = 1'b1;
  for (int beat = 0; beat < 4; beat++) begin
    beat_entry[beat] = u_latent_cache.beat_entry[beat];
    beat_quad[beat] = u_latent_cache.beat_word[beat][1:0];
    beat_right[beat] = beat_entry[beat] < 5'd24
                       && u_miss_unit.entry_live[beat_entry[beat]] && !u_miss_unit.entry_done[beat_entry[beat]]
                       && entry_sent[beat_entry[beat]]
                       && (entry_received[beat_entry[beat]]
                           || (beat_entry[beat] == u_miss_unit.receive_ptr && beat_quad[beat] < u_miss_unit.receive_beat))
                       && u_latent_cache.beat_grid[beat] == u_miss_unit.entry_grid[beat_entry[beat]]
                       && u_latent_cache.beat_word[beat][7:2] == entry_line[beat_entry[beat]][5:0];
    for (int other = 0; other < 4; other++) begin
      if (other != beat && u_latent_cache.beat_valid[beat] && u_latent_cache.beat_valid[other]
          && beat_entry[beat] == beat_entry[other]
          && (beat_quad[other] == beat_quad[beat]
              || (beat_quad[other] < beat_quad[beat] && !u_latent_cache.beat_older[beat][other]))) begin
        beats_ordered = 1'b0;
      end
    end
  end
  rule_count = reset || (u_latent_cache.beat_count == 3'($countones(u_latent_cache.beat_valid))
                          && (!u_latent_cache.fill_ready || u_latent_cache.beat_count != 3'd4));
  rule_beats = reset || (u_latent_cache.beat_valid & ~beat_right) == 4'd0;
  rule_order = reset || beats_ordered;
end

// LINES TAKEN ONE CYCLE AGO
// A line taken in the cycle before waits for an entry not yet sent.
always_comb begin
  rule_taken = 1'b1;
  for (int tap = 0; tap < 8; tap++) begin
    if (!reset && u_miss_unit.u_unit_rules.taken[tap]
        && entry_sent[u_miss_unit.line_entry[u_miss_unit.u_unit_rules.taken_line[tap]]]) begin
      rule_taken = 1'b0;
    end
  end
end

// COMPLETION RULE
// The rule that the other tasks take (unit_rules.sv), here to be proved:
// the completing tile's line is pending, waits for the completing entry,
// which is live, not done and names the line, and was not taken one cycle
// earlier.
always_comb begin
  rule_complete = 1'b1;
  for (int grid = 0; grid < 2; grid++) begin
    if (!reset && fill_complete[grid]
        && !(line_pending[u_miss_unit.u_unit_rules.complete_line[grid]]
             && fill_complete_entry[5*grid +: 5] == u_miss_unit.line_entry[u_miss_unit.u_unit_rules.complete_line[grid]]
             && u_miss_unit.u_unit_rules.complete_named[grid] && !u_miss_unit.u_unit_rules.complete_fresh[grid])) begin
      rule_complete = 1'b0;
    end
  end
end

// ONE ENTRY AND ONE BEAT
// The line and beat tasks prove their rules for one free constant entry and
// one free constant beat, which covers every entry and beat.
logic [1:0] focus_beat_hold;
logic       focus_entry_line;
logic       focus_beat_right;

always_ff @(posedge clk) begin
  focus_beat_hold <= focus_beat;
end

always_comb begin
  if (!first_step) begin
    assume (focus_beat == focus_beat_hold);
  end
  focus_entry_line = reset || focus_entry >= 5'd24
                     || !(u_miss_unit.entry_live[focus_entry] && !u_miss_unit.entry_done[focus_entry])
                     || (line_pending[entry_line[focus_entry]]
                         && u_miss_unit.line_entry[entry_line[focus_entry]] == focus_entry);
  focus_beat_right = reset || !u_latent_cache.beat_valid[focus_beat] || beat_right[focus_beat];
  lines_focus_hold: assert (focus_entry_line);
  beats_focus_hold: assert (focus_beat_right);
end

// ONE TASK A RULE GROUP
// Each fill task proves one group in the cycle after all of them held
// (fill_before). The beat task also takes the pointer, done, count, order
// and taken groups in the same cycle, the line task those and the beat
// group, and the completion task all of them; none of those takes a later
// one in the same cycle, so together they are one induction over time.
always_ff @(posedge clk) begin
  fill_was <= fill_now;
end

always_comb begin
  pointers_hold: assert (rule_pointers);
  lines_hold: assert (rule_lines);
  done_hold: assert (rule_done);
  count_hold: assert (rule_count);
  beats_hold: assert (rule_beats);
  order_hold: assert (rule_order);
  taken_hold: assert (rule_taken);
  completion_holds: assert (rule_complete);
  if (!reset && !first_step) begin
    fill_before: assert (fill_was == 8'hFF);
  end
end
