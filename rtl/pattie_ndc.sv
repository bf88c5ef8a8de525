// Pattie-NDC top level: the units and their reset synchronizers.
module pattie_ndc (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,

  // HIT PORT
  input  logic          hit_valid,
  output logic          hit_ready,
  input  logic [63:0]   hit_data,

  // RESULT PORT
  output logic          res_valid,
  input  logic          res_ready,
  output logic [79:0]   res_data,

  // TILE REQUESTS
  output logic          req_valid,
  input  logic          req_ready,
  output logic [47:0]   req_data,

  // FILL BEATS
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [255:0]  fill_data,

  // REGISTER PORT
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // The chains are stitched in the layout, which connects scan_in and scan_out.
  assign scan_out = 16'd0;

  // RESETS
  logic reset_core;
  logic reset_reg;
  logic reset_reg_core;  // rst_reg_n in the core domain

  reset_sync u_rst_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .reset (reset_core)
  );

  reset_sync u_rst_reg (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .reset (reset_reg)
  );

  reset_sync u_rst_reg_core (
    .clk   (clk_core),
    .rst_n (rst_reg_n),
    .reset (reset_reg_core)
  );

  // CONFIGURATION AND STATUS
  logic          cfg_enable;
  logic          cfg_invalidate;
  logic [383:0]  cfg_base;
  logic [31:0]   cfg_shift;
  logic [7:0]    stat_inflight;
  logic [4:0]    stat_entries;
  logic          fill_error;

  // FRONT END
  logic          retire;
  logic [6:0]    oldest_slot;
  logic          rec_wr_en;
  logic [6:0]    rec_wr_slot;
  logic [63:0]   rec_wr_data;
  logic          ret_rd_en;
  logic [6:0]    ret_rd_slot;
  logic [15:0]   ret_rd_data;
  logic          lookup_rd_en;
  logic [6:0]    lookup_rd_slot;
  logic [1:0]    lookup_rd_kind;
  logic          lookup_rd_grant;
  logic [63:0]   lookup_rd_data;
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
  logic [31:0]   lk_prev_set_eq;
  logic [31:0]   lk_prev_tag_eq;
  logic [7:0]    lk_done_set_eq;
  logic [7:0]    lk_hit;
  logic [7:0]    lk_pending;
  logic [15:0]   lk_way;
  logic [7:0]    alloc_en;
  logic [15:0]   alloc_way;
  logic [127:0]  line_valid;
  logic [127:0]  line_pending;
  logic          fill_push;
  logic          fill_push_grid;
  logic [3:0]    fill_push_set;
  logic [1:0]    fill_push_way;
  logic [1:0]    fill_push_quad;
  logic [4:0]    fill_push_entry;
  logic [1:0]    fill_complete;
  logic [7:0]    fill_complete_set;
  logic [3:0]    fill_complete_way;
  logic [9:0]    fill_complete_entry;
  logic          rd_en;
  logic          rd_grid;
  logic [6:0]    rd_slot;
  logic [1:0]    rd_material;
  logic [3:0]    rd_frac;
  logic [1:0]    rd_parity;
  logic [31:0]   rd_word;
  logic          blend_credit;

  coord_tag u_coord_tag (
    .clk                (clk_core),
    .reset              (reset_core),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .hit_data           (hit_data),
    .cfg_enable         (cfg_enable),
    .cfg_invalidate     (cfg_invalidate),
    .stat_inflight      (stat_inflight),
    .retire             (retire),
    .oldest_slot        (oldest_slot),
    .rec_wr_en          (rec_wr_en),
    .rec_wr_slot        (rec_wr_slot),
    .rec_wr_data        (rec_wr_data),
    .lookup_rd_grant    (lookup_rd_grant),
    .lookup_rd_slot     (lookup_rd_slot),
    .lookup_rd_kind     (lookup_rd_kind),
    .lookup_rd_data     (lookup_rd_data),
    .retry_pending      (retry_pending),
    .lk_valid           (lk_valid),
    .lk_kind            (lk_kind),
    .lk_slot            (lk_slot),
    .lk_material        (lk_material),
    .lk_frac            (lk_frac),
    .lk_parity          (lk_parity),
    .lk_uniq            (lk_uniq),
    .lk_set             (lk_set),
    .lk_quad            (lk_quad),
    .lk_fine_tag        (lk_fine_tag),
    .lk_coarse_tag      (lk_coarse_tag),
    .lk_hit             (lk_hit),
    .lk_pending         (lk_pending),
    .lk_way             (lk_way),
    .lk_prev_set_eq     (lk_prev_set_eq),
    .lk_prev_tag_eq     (lk_prev_tag_eq),
    .lk_done_set_eq     (lk_done_set_eq),
    .alloc_en           (alloc_en),
    .alloc_way          (alloc_way),
    .fill_complete      (fill_complete),
    .fill_complete_set  (fill_complete_set),
    .fill_complete_way  (fill_complete_way),
    .line_valid         (line_valid),
    .line_pending       (line_pending)
  );

  miss_unit u_miss_unit (
    .clk                 (clk_core),
    .reset               (reset_core),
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

  // LATENT CACHE
  logic          tap_valid;
  logic          tap_grid;
  logic [6:0]    tap_slot;
  logic [1:0]    tap_material;
  logic [3:0]    tap_frac;
  logic [255:0]  tap_data;

  latent_cache u_latent_cache (
    .clk                 (clk_core),
    .reset               (reset_core),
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
    .tap_valid           (tap_valid),
    .tap_grid            (tap_grid),
    .tap_slot            (tap_slot),
    .tap_material        (tap_material),
    .tap_frac            (tap_frac),
    .tap_data            (tap_data)
  );

  record_buf u_record_buf (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .wr_en           (rec_wr_en),
    .wr_slot         (rec_wr_slot),
    .wr_data         (rec_wr_data),
    .ret_rd_en       (ret_rd_en),
    .ret_rd_slot     (ret_rd_slot),
    .ret_rd_data     (ret_rd_data),
    .lookup_rd_en    (lookup_rd_en),
    .lookup_rd_slot  (lookup_rd_slot),
    .lookup_rd_grant (lookup_rd_grant),
    .lookup_rd_data  (lookup_rd_data)
  );

  // BLEND AND DECODE
  logic          feat_valid;
  logic [6:0]    feat_slot;
  logic [1:0]    feat_material;
  logic [127:0]  feat_x;
  logic          dec_valid;
  logic [6:0]    dec_slot;
  logic [63:0]   dec_params;
  logic          wst_req;
  logic          wst_we;
  logic [5:0]    wst_word;
  logic [255:0]  wst_wdata;
  logic          wst_done;
  logic [255:0]  wst_rdata;

  interp u_interp (
    .clk           (clk_core),
    .reset         (reset_core),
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

  mac_array u_mac_array (
    .clk           (clk_core),
    .reset         (reset_core),
    .scan_en       (scan_en),
    .feat_valid    (feat_valid),
    .feat_slot     (feat_slot),
    .feat_material (feat_material),
    .feat_x        (feat_x),
    .blend_credit  (blend_credit),
    .cfg_shift     (cfg_shift),
    .wst_req       (wst_req),
    .wst_we        (wst_we),
    .wst_word      (wst_word),
    .wst_wdata     (wst_wdata),
    .wst_done      (wst_done),
    .wst_rdata     (wst_rdata),
    .dec_valid     (dec_valid),
    .dec_slot      (dec_slot),
    .dec_params    (dec_params)
  );

  // RETIREMENT
  rob u_rob (
    .clk         (clk_core),
    .reset       (reset_core),
    .scan_en     (scan_en),
    .dec_valid   (dec_valid),
    .dec_slot    (dec_slot),
    .dec_params  (dec_params),
    .ret_rd_en   (ret_rd_en),
    .ret_rd_slot (ret_rd_slot),
    .ret_rd_data (ret_rd_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .retire      (retire)
  );

  // REGISTER PORT
  logic          port_req;
  logic          port_we;
  logic [11:0]   port_addr;
  logic [31:0]   port_wdata;
  logic          core_ack;
  logic [31:0]   core_rdata;

  reg_port u_reg_port (
    .clk        (clk_reg),
    .reset      (reset_reg),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  reg_file u_reg_file (
    .clk            (clk_core),
    .reset          (reset_core),
    .port_reset     (reset_reg_core),
    .port_req       (port_req),
    .port_we        (port_we),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_invalidate (cfg_invalidate),
    .cfg_base       (cfg_base),
    .cfg_shift      (cfg_shift),
    .stat_inflight  (stat_inflight),
    .stat_entries   (stat_entries),
    .fill_error     (fill_error),
    .wst_req        (wst_req),
    .wst_we         (wst_we),
    .wst_word       (wst_word),
    .wst_wdata      (wst_wdata),
    .wst_done       (wst_done),
    .wst_rdata      (wst_rdata)
  );

endmodule
