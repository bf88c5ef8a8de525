// EVERY SET
// The line rules above in the form that the wait vector check takes, for
// every set at once.
always_comb begin
  if (!reset) begin
    for (int set = 0; set < 32; set++) begin
      assert (set_clean(5'(set), line_valid, line_pending, line_tag));
    end
  end
  if (!reset && (lk_valid || focus_held)) begin
    for (int tap = 0; tap < 8; tap++) begin
      if (lk_uniq[tap]) begin
        assert (class_right[tap]);
      end
    end
  end
end
