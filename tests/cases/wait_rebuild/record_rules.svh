// HELD RECORDS
// A stage that is not valid holds the record of the stage after it, so the
// lookup stage keeps its last record until the next one arrives.
always_comb begin
  if (!reset && !prev_reset && !u_coord_tag.src_valid) begin
    source_held: assert (u_coord_tag.look_slot == u_coord_tag.src_slot
                         && u_coord_tag.look_kind == u_coord_tag.src_kind
                         && u_coord_tag.look_uniq == u_coord_tag.tap_uniq
                         && u_coord_tag.look_set == u_coord_tag.tap_set
                         && u_coord_tag.look_fine_tag == u_coord_tag.tap_fine_tag
                         && u_coord_tag.look_coarse_tag == u_coord_tag.tap_coarse_tag);
  end
  if (!reset && !prev_reset && !prev2_reset && !u_coord_tag.look_valid) begin
    look_held: assert (lk_slot == u_coord_tag.look_slot
                       && lk_kind == u_coord_tag.look_kind
                       && lk_uniq == u_coord_tag.look_uniq
                       && lk_set == u_coord_tag.look_set
                       && lk_fine_tag == u_coord_tag.look_fine_tag
                       && lk_coarse_tag == u_coord_tag.look_coarse_tag);
  end
end

// TAP SETS
// Every distinct tile of a grid has its own set, and a tap that is not the
// first of its tile shares set and tag with an earlier tap.
function automatic logic taps_consistent(input logic [7:0] uniq, input logic [31:0] set,
                                         input logic [63:0] fine_tag, input logic [47:0] coarse_tag);
  logic [15:0] tag [8];
  logic        shared;
  taps_consistent = 1'b1;
  for (int tap = 0; tap < 4; tap++) begin
    tag[tap] = fine_tag[16*tap +: 16];
    tag[tap+4] = {4'd0, coarse_tag[12*tap +: 12]};
  end
  for (int tap = 0; tap < 8; tap++) begin
    shared = 1'b0;
    for (int other = 4 * (tap / 4); other < tap; other++) begin
      if (uniq[tap] && uniq[other] && set[4*tap +: 4] == set[4*other +: 4]) begin
        taps_consistent = 1'b0;
      end
      if (set[4*tap +: 4] == set[4*other +: 4] && tag[tap] == tag[other]) begin
        shared = 1'b1;
      end
    end
    if (!uniq[tap] && !shared) begin
      taps_consistent = 1'b0;
    end
  end
endfunction

always_comb begin
  if (!reset) begin
    look_taps: assert (taps_consistent(u_coord_tag.look_uniq, u_coord_tag.look_set,
                                       u_coord_tag.look_fine_tag, u_coord_tag.look_coarse_tag));
  end
  if (!reset && !prev_reset) begin
    lookup_taps: assert (taps_consistent(lk_uniq, lk_set, lk_fine_tag, lk_coarse_tag));
  end
end
