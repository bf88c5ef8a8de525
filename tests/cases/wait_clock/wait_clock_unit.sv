module wait_clock_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [971:0] stimulus
);

  // INPUTS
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
  logic [127:0]  line_valid;
  logic [127:0]  line_pending;
  logic [6:0]    oldest_slot;
  logic          lookup_rd_grant;
  logic          req_ready;
  logic [383:0]  cfg_base;
  logic          fill_valid;
  logic          fill_ready;
  logic [1:0]    fill_complete;
  logic [7:0]    fill_complete_set;
  logic [3:0]    fill_complete_way;
  logic [9:0]    fill_complete_entry;
  logic          blend_credit;

  assign {lk_valid, lk_kind, lk_slot, lk_material, lk_frac, lk_parity, lk_uniq, lk_set, lk_quad,
          lk_fine_tag, lk_coarse_tag, lk_hit, lk_pending, lk_way, lk_prev_set_eq, lk_prev_tag_eq,
          lk_done_set_eq, line_valid, line_pending, oldest_slot, lookup_rd_grant, req_ready, cfg_base,
          fill_valid, fill_ready, fill_complete, fill_complete_set, fill_complete_way,
          fill_complete_entry, blend_credit} = stimulus;

  // OUTPUTS
  logic [7:0]    alloc_en;
  logic [15:0]   alloc_way;
  logic          lookup_rd_en;
  logic [6:0]    lookup_rd_slot;
  logic [1:0]    lookup_rd_kind;
  logic          retry_pending;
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

  // MISS UNIT
  miss_unit u_miss_unit (.*);

endmodule
