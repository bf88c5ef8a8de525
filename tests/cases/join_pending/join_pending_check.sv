module join_pending_check (
  input logic          clk,
  input logic          reset,
  input logic          hit_valid,
  input logic [63:0]   hit_data,
  input logic          cfg_enable,
  input logic          cfg_invalidate,
  input logic          retire,
  input logic          lookup_rd_grant,
  input logic [63:0]   lookup_rd_data,
  input logic          req_ready,
  input logic [383:0]  cfg_base,
  input logic          fill_valid,
  input logic          fill_ready,
  input logic [1:0]    fill_complete,
  input logic [7:0]    fill_complete_set,
  input logic [3:0]    fill_complete_way,
  input logic [9:0]    fill_complete_entry,
  input logic          blend_credit,
  input logic [3:0]    focus_set
);

  logic          hit_ready;
  logic [7:0]    stat_inflight;
  logic [6:0]    oldest_slot;
  logic          rec_wr_en;
  logic [6:0]    rec_wr_slot;
  logic [63:0]   rec_wr_data;
  logic          lookup_rd_en;
  logic [6:0]    lookup_rd_slot;
  logic [1:0]    lookup_rd_kind;
  logic          retry_pending;
  logic          lk_valid;
  logic [1:0]    lk_kind;
  logic [6:0]    lk_slot;
  logic [1:0]    lk_material;
  logic [7:0]    lk_frac;
  logic [3:0]    lk_parity;
  logic [7:0]    lk_uniq;
  logic [31:0]   lk_set;
  logic [15:0]   lk_quad;
  logic [63:0]   lk_fine_tag;
  logic [47:0]   lk_coarse_tag;
  logic [7:0]    lk_hit;
  logic [7:0]    lk_pending;
  logic [15:0]   lk_way;
  logic [31:0]   lk_prev_set_eq;
  logic [31:0]   lk_prev_tag_eq;
  logic [7:0]    lk_done_set_eq;
  logic [7:0]    alloc_en;
  logic [15:0]   alloc_way;
  logic [127:0]  line_valid;
  logic [127:0]  line_pending;
  logic          req_valid;
  logic [47:0]   req_data;
  logic          fill_push;
  logic          fill_push_grid;
  logic [3:0]    fill_push_set;
  logic [1:0]    fill_push_way;
  logic [1:0]    fill_push_quad;
  logic [4:0]    fill_push_entry;
  logic          rd_en;
  logic          rd_grid;
  logic [6:0]    rd_slot;
  logic [1:0]    rd_material;
  logic [3:0]    rd_frac;
  logic [1:0]    rd_parity;
  logic [31:0]   rd_word;
  logic [4:0]    stat_entries;
  logic          fill_error;

  // FUNCTIONAL MODE
  logic          scan_en;

  assign scan_en = 1'b0;

  // ENVIRONMENT
  // The core reset is high in the first step. A tile completes only while
  // its line is pending, which is the order of the fill sequencer, and every
  // other input is free.
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (reset);
    end
    for (int grid = 0; grid < 2; grid++) begin
      if (fill_complete[grid]) begin
        assume (line_pending[{1'(grid), fill_complete_set[4*grid +: 4], fill_complete_way[2*grid +: 2]}]);
      end
    end
  end

  // UNITS
  coord_tag u_coord_tag (.*);
  miss_unit u_miss_unit (.*);

  // FOCUS SET
  // Every rule below holds one set at a time, so the proof keeps a free
  // constant set and checks only lines and taps of that set in each grid.
  // This covers every set and keeps the induction small.
  logic [3:0] focus_hold;

  always_ff @(posedge clk) begin
    focus_hold <= focus_set;
  end

  always_comb begin
    if (!first_step) begin
      assume (focus_set == focus_hold);
    end
  end

  logic [15:0] tags [2][4];
  logic [3:0]  line_held [2];
  logic [3:0]  line_both [2];
  logic [15:0] tap_tag [8];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tags[0][way] = u_coord_tag.u_fine_tags.tags[{focus_set, 2'(way)}];
      tags[1][way] = {4'd0, u_coord_tag.u_coarse_tags.tags[{focus_set, 2'(way)}]};
      for (int grid = 0; grid < 2; grid++) begin
        line_held[grid][way] = line_valid[{1'(grid), focus_set, 2'(way)}] || line_pending[{1'(grid), focus_set, 2'(way)}];
        line_both[grid][way] = line_valid[{1'(grid), focus_set, 2'(way)}] && line_pending[{1'(grid), focus_set, 2'(way)}];
      end
    end
    for (int tap = 0; tap < 4; tap++) begin
      tap_tag[tap] = lk_fine_tag[16*tap +: 16];
      tap_tag[tap+4] = {4'd0, lk_coarse_tag[12*tap +: 12]};
    end
  end

  // TAG ARRAY RULES
  // No line is valid and pending at once, and no tile sits in two ways.
  always_comb begin
    if (!reset) begin
      for (int grid = 0; grid < 2; grid++) begin
        assert (line_both[grid] == 4'd0);
        for (int first = 0; first < 4; first++) begin
          for (int second = first + 1; second < 4; second++) begin
            assert (!(line_held[grid][first] && line_held[grid][second] && tags[grid][first] == tags[grid][second]));
          end
        end
      end
    end
  end

  // ALLOCATED TILES
  // An allocate takes a tile that no way of its set holds, not even the
  // victim way.
  always_comb begin
    if (!reset) begin
      for (int tap = 0; tap < 8; tap++) begin
        for (int way = 0; way < 4; way++) begin
          if (alloc_en[tap] && lk_set[4*tap +: 4] == focus_set) begin
            assert (!(line_held[tap/4][way] && tags[tap/4][way] == tap_tag[tap]));
          end
        end
      end
    end
  end

  // JOIN CORRECTION
  // A tap that the lookup found pending never matches a tile that the
  // previous allocate took, so the term !lk_pending never decides the join.
  always_comb begin
    if (!first_step && !reset) begin
      for (int tap = 0; tap < 8; tap++) begin
        if (lk_set[4*tap +: 4] == focus_set) begin
          assert (!(!lk_hit[tap] && lk_pending[tap] && u_miss_unit.prev_match[tap] && u_miss_unit.prev_match_tag[tap]));
        end
      end
    end
  end

endmodule
