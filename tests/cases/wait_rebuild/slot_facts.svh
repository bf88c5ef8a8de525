// SLOTS IN THE LOOKUP PATH
// The focus slot rules hold for every slot, since the focus slot is free.
// The later tasks take them in this form.
always_comb begin
  if (!reset) begin
    for (int place = 0; place < 6; place++) begin
      if (held[place]) begin
        assert (in_flight(held_slot[place], oldest_slot, stat_inflight));
      end
    end
  end
end
