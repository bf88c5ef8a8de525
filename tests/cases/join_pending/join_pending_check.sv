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
  input logic          blend_credit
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

endmodule
