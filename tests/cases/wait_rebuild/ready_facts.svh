// READY RULES FOR EVERY SLOT
// The pin-state and ready rules above hold for every slot, since the focus
// slot is free, and the pin rule for every line, since the focus line is
// free. The pin task and the later tasks take them in this form: for the
// slot in the allocate stage, and for each pinned line of the focus slot one
// cycle earlier.
always_comb begin
  if (!reset && u_miss_unit.lookup_ready) begin
    ready_any: assert ((lk_uniq & u_miss_unit.class_miss) == 8'd0);
    holder_any: assert (line_holders[lk_slot] == (line_taken != 8'd0));
  end
  if (!reset && lk_valid && lk_kind != 2'd2) begin
    free_any: assert (!line_holders[lk_slot]);
  end
  if (!reset && !prev_reset) begin
    pinned_was: assert (pinned_lines_was);
  end
end
