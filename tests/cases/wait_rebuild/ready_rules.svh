// PINNED LINES OF THE FOCUS SLOT
// A hit that is marked waiting at its allocation has pinned the line of each
// of its distinct taps, and keeps those pins while it waits and while its
// ready lookup goes down the lookup path, until that lookup hands the hit to
// the issue queue. The check keeps the lines that the focus slot pinned, and
// for the focus line one flag a slot: the slot holds a pin on that line.
logic         pin_event;
logic         release_event;
logic         focus_pinned;
logic [7:0]   pinned_uniq;
logic [6:0]   pinned_line [8];
logic [127:0] line_holders;

assign pin_event = u_miss_unit.alloc_ok && u_miss_unit.mark_waiting;
assign release_event = u_miss_unit.lookup_ready && u_miss_unit.queue_push;

always_ff @(posedge clk) begin
  if (reset) begin
    focus_pinned <= 1'b0;
    line_holders <= '0;
  end else begin
    if (pin_event && lk_slot == focus_slot) begin
      focus_pinned <= 1'b1;
    end else if (release_event && lk_slot == focus_slot) begin
      focus_pinned <= 1'b0;
    end
    if (pin_event && u_miss_unit.pin_inc[focus_line]) begin
      line_holders[lk_slot] <= 1'b1;
    end else if (release_event) begin
      line_holders[lk_slot] <= 1'b0;
    end
  end
  if (pin_event && lk_slot == focus_slot) begin
    pinned_uniq <= lk_uniq;
    pinned_line <= u_miss_unit.final_line;
  end
end

logic in_ready_path;
logic focus_line_pinned;

assign in_ready_path = (lookup_rd_en && lookup_rd_slot == focus_slot && lookup_rd_kind == 2'd2)
                       || (u_coord_tag.relookup_valid && u_coord_tag.relookup_slot == focus_slot
                           && u_coord_tag.relookup_kind == 2'd2)
                       || (u_coord_tag.src_valid && u_coord_tag.src_slot == focus_slot && u_coord_tag.src_kind == 2'd2)
                       || (u_coord_tag.look_valid && u_coord_tag.look_slot == focus_slot
                           && u_coord_tag.look_kind == 2'd2)
                       || (lk_valid && lk_slot == focus_slot && lk_kind == 2'd2);

always_comb begin
  focus_line_pinned = 1'b0;
  for (int tap = 0; tap < 8; tap++) begin
    if (pinned_uniq[tap] && pinned_line[tap] == focus_line) begin
      focus_line_pinned = 1'b1;
    end
  end
end

// PIN STATE
// The focus slot holds its pins exactly while it waits or its ready lookup
// is in the path, and it holds a pin on the focus line exactly when one of
// its pinned lines is that line. A first lookup or a retry holds no pins.
always_comb begin
  if (!reset) begin
    pinned_state: assert (focus_pinned == (focus_waiting || in_ready_path));
    holder_state: assert (line_holders[focus_slot] == (focus_pinned && focus_line_pinned));
  end
  if (!reset && lk_valid && lk_kind != 2'd2 && lk_slot == focus_slot) begin
    first_free: assert (!focus_pinned && !line_holders[focus_slot]);
  end
end

// PINNED TILES
// While the focus slot holds its pins, each pinned line still holds the
// slot's tile there: its set, its tag, and the line valid or pending. So the
// ready lookup finds every tile on the line that it pinned.
logic [15:0] focus_tap_tag [8];
logic [7:0]  tile_kept;
logic [7:0]  line_taken;

always_comb begin
  for (int tap = 0; tap < 8; tap++) begin
    focus_tap_tag[tap] = tap < 4 ? focus_taps.fine_tag[16*tap +: 16] : {4'd0, focus_taps.coarse_tag[12*(tap-4) +: 12]};
    tile_kept[tap] = !pinned_uniq[tap]
                     || (pinned_line[tap] == {1'(tap / 4), focus_taps.set[4*tap +: 4], pinned_line[tap][1:0]}
                         && line_tag[pinned_line[tap]] == focus_tap_tag[tap] && line_held[pinned_line[tap]]);
    line_taken[tap] = lk_uniq[tap] && u_miss_unit.final_line[tap] == focus_line;
  end
  if (!reset && focus_pinned) begin
    pinned_taps: assert (pinned_uniq == focus_taps.uniq);
    pinned_tiles: assert (tile_kept == 8'hFF);
  end
  if (!reset && u_miss_unit.lookup_ready && lk_slot == focus_slot) begin
    ready_focus: assert ((lk_uniq & u_miss_unit.class_miss) == 8'd0);
    ready_lines: assert (((u_miss_unit.final_line[0] == pinned_line[0]) || !lk_uniq[0])
                         && ((u_miss_unit.final_line[1] == pinned_line[1]) || !lk_uniq[1])
                         && ((u_miss_unit.final_line[2] == pinned_line[2]) || !lk_uniq[2])
                         && ((u_miss_unit.final_line[3] == pinned_line[3]) || !lk_uniq[3])
                         && ((u_miss_unit.final_line[4] == pinned_line[4]) || !lk_uniq[4])
                         && ((u_miss_unit.final_line[5] == pinned_line[5]) || !lk_uniq[5])
                         && ((u_miss_unit.final_line[6] == pinned_line[6]) || !lk_uniq[6])
                         && ((u_miss_unit.final_line[7] == pinned_line[7]) || !lk_uniq[7]));
    ready_holder: assert (line_holders[focus_slot] == (line_taken != 8'd0));
  end
end

// PINS OF THE PINNED LINES, ONE CYCLE EARLIER
// The pin task shows that a line that the focus slot holds a pin on is
// pinned. This task takes that rule for each of the slot's pinned lines in
// the cycle before, which is all that one step of the pinned-tile rule needs.
logic pinned_lines_now;
logic pinned_lines_was;

always_comb begin
  pinned_lines_now = 1'b1;
  for (int tap = 0; tap < 8; tap++) begin
    if (focus_pinned && pinned_uniq[tap] && !u_miss_unit.line_pinned[pinned_line[tap]]) begin
      pinned_lines_now = 1'b0;
    end
  end
end

always_ff @(posedge clk) begin
  pinned_lines_was <= pinned_lines_now;
end
