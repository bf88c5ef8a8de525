// EVERY SET
// The line rules above in the form that the held-record task takes: the
// lookup class for the taps of every set, and the tag array rule for the set
// of each distinct tap of the lookup stage. They are proved for a free
// constant set, so they hold for these.
always_comb begin
  if (!reset && (lk_valid || focus_held)) begin
    for (int tap = 0; tap < 8; tap++) begin
      if (lk_uniq[tap]) begin
        assert (class_right[tap]);
      end
    end
  end
end

always_comb begin
  if (!reset) begin
    for (int tap = 0; tap < 8; tap++) begin
      if (lk_uniq[tap]) begin
        assert (set_clean({1'(tap / 4), lk_set[4*tap +: 4]}, line_valid, line_pending, line_tag));
      end
    end
  end
end
