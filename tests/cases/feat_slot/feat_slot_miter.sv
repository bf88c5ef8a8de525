module feat_slot_miter #(
  parameter bit FREE_TAPS = 0
) (
  input logic          clk,
  input logic          reset,
  input logic          scan_en,
  input logic          lk_valid,
  input logic [1:0]    lk_kind,
  input logic [6:0]    lk_slot,
  input logic [1:0]    lk_material,
  input logic [7:0]    lk_frac,
  input logic [3:0]    lk_parity,
  input logic [7:0]    lk_uniq,
  input logic [31:0]   lk_set,
  input logic [15:0]   lk_quad,
  input logic [63:0]   lk_fine_tag,
  input logic [47:0]   lk_coarse_tag,
  input logic [7:0]    lk_hit,
  input logic [7:0]    lk_pending,
  input logic [15:0]   lk_way,
  input logic [31:0]   lk_prev_set_eq,
  input logic [31:0]   lk_prev_tag_eq,
  input logic [7:0]    lk_done_set_eq,
  input logic [127:0]  line_valid,
  input logic [127:0]  line_pending,
  input logic [6:0]    oldest_slot,
  input logic          lookup_rd_grant,
  input logic          req_ready,
  input logic [383:0]  cfg_base,
  input logic          fill_valid,
  input logic [255:0]  fill_data,
  input logic          blend_credit,
  input logic [255:0]  tap_data,
  input logic          free_tap_valid,
  input logic          free_tap_grid,
  input logic [6:0]    free_tap_slot
);

  // MISS UNIT AND LATENT CACHE
  logic [7:0]   alloc_en;
  logic [15:0]  alloc_way;
  logic         lookup_rd_en;
  logic [6:0]   lookup_rd_slot;
  logic [1:0]   lookup_rd_kind;
  logic         retry_pending;
  logic         req_valid;
  logic [47:0]  req_data;
  logic         fill_ready;
  logic         fill_push;
  logic         fill_push_grid;
  logic [3:0]   fill_push_set;
  logic [1:0]   fill_push_way;
  logic [1:0]   fill_push_quad;
  logic [4:0]   fill_push_entry;
  logic [1:0]   fill_complete;
  logic [7:0]   fill_complete_set;
  logic [3:0]   fill_complete_way;
  logic [9:0]   fill_complete_entry;
  logic         rd_en;
  logic         rd_grid;
  logic [6:0]   rd_slot;
  logic [1:0]   rd_material;
  logic [3:0]   rd_frac;
  logic [1:0]   rd_parity;
  logic [31:0]  rd_word;
  logic [4:0]   stat_entries;
  logic         fill_error;
  logic         cache_tap_valid;
  logic         cache_tap_grid;
  logic [6:0]   cache_tap_slot;
  logic [1:0]   tap_material;
  logic [3:0]   tap_frac;

  miss_unit u_miss_unit (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lk_valid            (lk_valid),
    .lk_kind             (lk_kind),
    .lk_slot             (lk_slot),
    .lk_material         (lk_material),
    .lk_frac             (lk_frac),
    .lk_parity           (lk_parity),
    .lk_uniq             (lk_uniq),
    .lk_set              (lk_set),
    .lk_quad             (lk_quad),
    .lk_fine_tag         (lk_fine_tag),
    .lk_coarse_tag       (lk_coarse_tag),
    .lk_hit              (lk_hit),
    .lk_pending          (lk_pending),
    .lk_way              (lk_way),
    .lk_prev_set_eq      (lk_prev_set_eq),
    .lk_prev_tag_eq      (lk_prev_tag_eq),
    .lk_done_set_eq      (lk_done_set_eq),
    .line_valid          (line_valid),
    .line_pending        (line_pending),
    .alloc_en            (alloc_en),
    .alloc_way           (alloc_way),
    .oldest_slot         (oldest_slot),
    .lookup_rd_en        (lookup_rd_en),
    .lookup_rd_slot      (lookup_rd_slot),
    .lookup_rd_kind      (lookup_rd_kind),
    .lookup_rd_grant     (lookup_rd_grant),
    .retry_pending       (retry_pending),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .cfg_base            (cfg_base),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_push           (fill_push),
    .fill_push_grid      (fill_push_grid),
    .fill_push_set       (fill_push_set),
    .fill_push_way       (fill_push_way),
    .fill_push_quad      (fill_push_quad),
    .fill_push_entry     (fill_push_entry),
    .fill_complete       (fill_complete),
    .fill_complete_set   (fill_complete_set),
    .fill_complete_way   (fill_complete_way),
    .fill_complete_entry (fill_complete_entry),
    .blend_credit        (blend_credit),
    .rd_en               (rd_en),
    .rd_grid             (rd_grid),
    .rd_slot             (rd_slot),
    .rd_material         (rd_material),
    .rd_frac             (rd_frac),
    .rd_parity           (rd_parity),
    .rd_word             (rd_word),
    .stat_entries        (stat_entries),
    .fill_error          (fill_error)
  );

  latent_cache u_latent_cache (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .rd_en               (rd_en),
    .rd_grid             (rd_grid),
    .rd_slot             (rd_slot),
    .rd_material         (rd_material),
    .rd_frac             (rd_frac),
    .rd_parity           (rd_parity),
    .rd_word             (rd_word),
    .fill_ready          (fill_ready),
    .fill_data           (fill_data),
    .fill_push           (fill_push),
    .fill_push_grid      (fill_push_grid),
    .fill_push_set       (fill_push_set),
    .fill_push_way       (fill_push_way),
    .fill_push_quad      (fill_push_quad),
    .fill_push_entry     (fill_push_entry),
    .fill_complete       (fill_complete),
    .fill_complete_set   (fill_complete_set),
    .fill_complete_way   (fill_complete_way),
    .fill_complete_entry (fill_complete_entry),
    .tap_valid           (cache_tap_valid),
    .tap_grid            (cache_tap_grid),
    .tap_slot            (cache_tap_slot),
    .tap_material        (tap_material),
    .tap_frac            (tap_frac),
    .tap_data            ()
  );

  // TAPS
  // Tap data is free, since no bank word reaches a slot. FREE_TAPS also takes the valid,
  // grid and slot of the taps from free inputs instead of the bank reads, which must show
  // a difference.
  logic       tap_valid;
  logic       tap_grid;
  logic [6:0] tap_slot;

  assign tap_valid = FREE_TAPS ? free_tap_valid : cache_tap_valid;
  assign tap_grid = FREE_TAPS ? free_tap_grid : cache_tap_grid;
  assign tap_slot = FREE_TAPS ? free_tap_slot : cache_tap_slot;

  // BLENDS
  logic         feat_valid;
  logic [6:0]   feat_slot;
  logic [1:0]   feat_material;
  logic [127:0] feat_x;
  logic         mutant_feat_valid;
  logic [6:0]   mutant_feat_slot;
  logic [1:0]   mutant_feat_material;
  logic [127:0] mutant_feat_x;

  interp u_design (
    .clk           (clk),
    .reset         (reset),
    .tap_valid     (tap_valid),
    .tap_grid      (tap_grid),
    .tap_slot      (tap_slot),
    .tap_material  (tap_material),
    .tap_frac      (tap_frac),
    .tap_data      (tap_data),
    .feat_valid    (feat_valid),
    .feat_slot     (feat_slot),
    .feat_material (feat_material),
    .feat_x        (feat_x)
  );

  interp_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .tap_valid     (tap_valid),
    .tap_grid      (tap_grid),
    .tap_slot      (tap_slot),
    .tap_material  (tap_material),
    .tap_frac      (tap_frac),
    .tap_data      (tap_data),
    .feat_valid    (mutant_feat_valid),
    .feat_slot     (mutant_feat_slot),
    .feat_material (mutant_feat_material),
    .feat_x        (mutant_feat_x)
  );

  // PROPERTIES
  // The core reset is held in the first cycle, as at power-up. The decoder takes feat_slot
  // only with feat_valid, so the slots are compared in those cycles alone. The blend itself
  // is the same text in both copies and is left out.
  logic started = 1'b0;
  logic decoded = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (started && !reset && feat_valid) begin
      decoded <= 1'b1;
    end
  end

  always @* begin
    assume (!scan_en);
    if (!started) begin
      assume (reset);
    end else begin
      assert (feat_valid == mutant_feat_valid);
      assert (!feat_valid || feat_slot == mutant_feat_slot);
      assert (!feat_valid || feat_material == mutant_feat_material);
      cover (decoded && !reset && feat_valid);
      cover (decoded && feat_slot != mutant_feat_slot);
    end
  end

endmodule
