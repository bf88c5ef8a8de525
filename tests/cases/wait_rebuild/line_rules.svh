// FOCUS SET
// The line rules hold one set at a time, so they are checked for one free
// constant set in each grid, which covers every set.
logic [3:0] focus_set_hold;

always_ff @(posedge clk) begin
  focus_set_hold <= focus_set;
end

always_comb begin
  if (!first_step) begin
    assume (focus_set == focus_set_hold);
  end
end

// LINES
logic [15:0]  line_tag [128];
logic [127:0] line_held;

always_comb begin
  for (int line = 0; line < 64; line++) begin
    line_tag[line] = u_coord_tag.u_fine_tags.tags[line];
    line_tag[64+line] = {4'd0, u_coord_tag.u_coarse_tags.tags[line]};
  end
  line_held = line_valid | line_pending;
end

// CURRENT CLASS OF EACH TAP
// How the current lines class a tap once this cycle's completions are
// applied.
logic [7:0]  now_hit;
logic [7:0]  now_pending;
logic [1:0]  now_way [8];
logic [15:0] tap_tag [8];
logic [6:0]  tap_line;
logic        tap_done;

always_comb begin
  for (int tap = 0; tap < 8; tap++) begin
    tap_tag[tap] = tap < 4 ? lk_fine_tag[16*tap +: 16] : {4'd0, lk_coarse_tag[12*(tap-4) +: 12]};
    now_hit[tap] = 1'b0;
    now_pending[tap] = 1'b0;
    now_way[tap] = 2'd0;
    for (int way = 0; way < 4; way++) begin
      tap_line = {1'(tap / 4), lk_set[4*tap +: 4], 2'(way)};
      tap_done = fill_complete[tap/4] && fill_complete_set[4*(tap/4) +: 4] == lk_set[4*tap +: 4]
                 && fill_complete_way[2*(tap/4) +: 2] == 2'(way);
      if (line_tag[tap_line] == tap_tag[tap] && (line_valid[tap_line] || tap_done)) begin
        now_hit[tap] = 1'b1;
        now_way[tap] = 2'(way);
      end
      if (line_tag[tap_line] == tap_tag[tap] && line_pending[tap_line] && !tap_done) begin
        now_pending[tap] = 1'b1;
        now_way[tap] = 2'(way);
      end
    end
  end
end

logic [7:0] class_right;

always_comb begin
  for (int tap = 0; tap < 8; tap++) begin
    class_right[tap] = u_miss_unit.class_hit[tap] == now_hit[tap]
                       && u_miss_unit.class_pending[tap] == now_pending[tap]
                       && (!(now_hit[tap] || now_pending[tap]) || u_miss_unit.class_way[tap] == now_way[tap]);
  end
end

// TAG ARRAY RULES
// No line is valid and pending at once, and no tile sits in two ways.
function automatic logic set_clean(input logic [4:0] set, input logic [127:0] valid, input logic [127:0] pending,
                                   input logic [15:0] tags [128]);
  set_clean = 1'b1;
  for (int first = 0; first < 4; first++) begin
    if (valid[{set, 2'(first)}] && pending[{set, 2'(first)}]) begin
      set_clean = 1'b0;
    end
    for (int second = first + 1; second < 4; second++) begin
      if ((valid[{set, 2'(first)}] || pending[{set, 2'(first)}])
          && (valid[{set, 2'(second)}] || pending[{set, 2'(second)}])
          && tags[{set, 2'(first)}] == tags[{set, 2'(second)}]) begin
        set_clean = 1'b0;
      end
    end
  end
endfunction

always_comb begin
  if (!reset) begin
    fine_set_clean: assert (set_clean({1'b0, focus_set}, line_valid, line_pending, line_tag));
    coarse_set_clean: assert (set_clean({1'b1, focus_set}, line_valid, line_pending, line_tag));
  end
end

// CURRENT CLASS OF A TAP OF THE FOCUS SET
// As above, read from the focus set's own lines, which is the same where the
// tap's set is the focus set.
logic [7:0]  focus_now_hit;
logic [7:0]  focus_now_pending;
logic [1:0]  focus_now_way [8];
logic [6:0]  focus_tap_line;
logic        focus_tap_done;
logic [7:0]  focus_class_right;

always_comb begin
  for (int tap = 0; tap < 8; tap++) begin
    focus_now_hit[tap] = 1'b0;
    focus_now_pending[tap] = 1'b0;
    focus_now_way[tap] = 2'd0;
    for (int way = 0; way < 4; way++) begin
      focus_tap_line = {1'(tap / 4), focus_set, 2'(way)};
      focus_tap_done = fill_complete[tap/4] && fill_complete_set[4*(tap/4) +: 4] == focus_set
                       && fill_complete_way[2*(tap/4) +: 2] == 2'(way);
      if (line_tag[focus_tap_line] == tap_tag[tap] && (line_valid[focus_tap_line] || focus_tap_done)) begin
        focus_now_hit[tap] = 1'b1;
        focus_now_way[tap] = 2'(way);
      end
      if (line_tag[focus_tap_line] == tap_tag[tap] && line_pending[focus_tap_line] && !focus_tap_done) begin
        focus_now_pending[tap] = 1'b1;
        focus_now_way[tap] = 2'(way);
      end
    end
    focus_class_right[tap] = u_miss_unit.class_hit[tap] == focus_now_hit[tap]
                             && u_miss_unit.class_pending[tap] == focus_now_pending[tap]
                             && (!(focus_now_hit[tap] || focus_now_pending[tap])
                                 || u_miss_unit.class_way[tap] == focus_now_way[tap]);
  end
end

// LOOKUP CLASSES
// After its corrections the allocate stage classes every distinct tap of
// the focus set as the current lines do.
always_comb begin
  if (!reset && (lk_valid || focus_held)) begin
    for (int tap = 0; tap < 8; tap++) begin
      if (lk_uniq[tap] && lk_set[4*tap +: 4] == focus_set) begin
        assert (focus_class_right[tap]);
      end
    end
  end
end
