// PIN COUNT OF THE FOCUS LINE
// A line's pin count is the number of slots that hold a pin on it plus the
// number of issue queue entries that still have to read it. The slots are
// counted in sixteen groups of eight and four groups of four groups, so that
// each step of the count changes one small sum by one.
logic        holder_set;
logic        holder_clear;
logic [3:0]  group_count [16];
logic [5:0]  quarter_count [4];
logic [7:0]  holder_count;

assign holder_set = pin_event && u_miss_unit.pin_inc[focus_line];
assign holder_clear = !holder_set && release_event && line_holders[lk_slot];

always_ff @(posedge clk) begin
  if (reset) begin
    for (int group = 0; group < 16; group++) begin
      group_count[group] <= 4'd0;
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_count[quarter] <= 6'd0;
    end
  end else begin
    group_count[lk_slot[6:3]] <= group_count[lk_slot[6:3]] + 4'(holder_set) - 4'(holder_clear);
    quarter_count[lk_slot[6:5]] <= quarter_count[lk_slot[6:5]] + 6'(holder_set) - 6'(holder_clear);
  end
end

assign holder_count = 8'(quarter_count[0]) + 8'(quarter_count[1]) + 8'(quarter_count[2]) + 8'(quarter_count[3]);

// ISSUE QUEUE ENTRIES THAT STILL READ THE FOCUS LINE
// An entry is in the queue, the read of the focus line's grid is still to
// come, and one of its distinct taps names the line.
logic [1:0] queue_reads;
logic       entry_in;
logic       entry_unread;

always_comb begin
  for (int entry = 0; entry < 2; entry++) begin
    entry_in = u_miss_unit.queue_count == 2'd2 || (u_miss_unit.queue_count == 2'd1 && u_miss_unit.queue_head == 1'(entry));
    entry_unread = !(focus_line[6] == 1'b0 && u_miss_unit.queue_head == 1'(entry) && u_miss_unit.issue_phase);
    queue_reads[entry] = 1'b0;
    for (int tap = 0; tap < 4; tap++) begin
      if (entry_in && entry_unread && u_miss_unit.queue_uniq[entry][4*focus_line[6] + tap]
          && u_miss_unit.queue_word[entry][32*focus_line[6] + 8*tap + 2 +: 6] == focus_line[5:0]) begin
        queue_reads[entry] = 1'b1;
      end
    end
  end
end

always_comb begin
  if (!reset) begin
    queue_shape: assert (u_miss_unit.queue_count <= 2'd2
                         && u_miss_unit.queue_tail == (u_miss_unit.queue_head ^ u_miss_unit.queue_count[0])
                         && (!u_miss_unit.issue_phase || u_miss_unit.queue_count != 2'd0));
    for (int group = 0; group < 16; group++) begin
      assert (group_count[group] == 4'($countones(line_holders[8*group +: 8])));
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      assert (quarter_count[quarter] == 6'(group_count[4*quarter]) + 6'(group_count[4*quarter+1])
                                        + 6'(group_count[4*quarter+2]) + 6'(group_count[4*quarter+3]));
    end
    pin_total: assert (u_miss_unit.pin_count[focus_line]
                       == holder_count + 8'(queue_reads[0]) + 8'(queue_reads[1]));
    pin_flag: assert (u_miss_unit.pin_count[focus_line] == 8'd0 || u_miss_unit.line_pinned[focus_line]);
    pin_focus: assert (!(focus_pinned && focus_line_pinned)
                       || (u_miss_unit.pin_count[focus_line] != 8'd0 && u_miss_unit.line_pinned[focus_line]));
  end
end
