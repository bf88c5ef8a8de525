// Hit port, slot counter, lookup source select, tap arithmetic and the one-cycle tag compare.
module coord_tag (
  input  logic          clk,
  input  logic          reset,

  // HIT PORT
  input  logic          hit_valid,
  output logic          hit_ready,
  input  logic [63:0]   hit_data,

  // CONFIGURATION AND STATUS
  input  logic          cfg_enable,
  input  logic          cfg_invalidate,
  output logic [7:0]    stat_inflight,

  // SLOTS
  input  logic          retire,
  output logic [6:0]    oldest_slot,

  // RECORD BUFFER
  output logic          rec_wr_en,
  output logic [6:0]    rec_wr_slot,
  output logic [63:0]   rec_wr_data,
  input  logic          lookup_rd_grant,
  input  logic [6:0]    lookup_rd_slot,
  input  logic [1:0]    lookup_rd_kind,
  input  logic [63:0]   lookup_rd_data,   // one cycle after the grant

  // MISS UNIT
  input  logic          retry_pending,
  output logic          lk_valid,
  output logic [1:0]    lk_kind,
  output logic [6:0]    lk_slot,
  output logic [1:0]    lk_material,
  output logic [7:0]    lk_frac,          // {fv, fu} per grid, fine low
  output logic [3:0]    lk_parity,        // {iv[0], iu[0]} of t00 per grid
  output logic [7:0]    lk_uniq,          // first tap of its set
  output logic [31:0]   lk_set,
  output logic [15:0]   lk_quad,
  output logic [63:0]   lk_fine_tag,
  output logic [47:0]   lk_coarse_tag,
  output logic [7:0]    lk_hit,
  output logic [7:0]    lk_pending,
  output logic [15:0]   lk_way,
  output logic [31:0]   lk_prev_set_eq,   // bit 4*tap+n: the tap's set equals tap n of its grid one lookup earlier
  output logic [31:0]   lk_prev_tag_eq,   // same for the tags
  output logic [7:0]    lk_done_set_eq,   // the tap's set equals its grid's completion set one cycle earlier

  // LINE UPDATES
  input  logic [7:0]    alloc_en,
  input  logic [15:0]   alloc_way,
  input  logic [1:0]    fill_complete,      // per grid, fine in bit 0
  input  logic [7:0]    fill_complete_set,
  input  logic [3:0]    fill_complete_way,
  output logic [127:0]  line_valid,       // index {grid, set, way}
  output logic [127:0]  line_pending
);

  localparam logic [1:0] KIND_NEW = 2'd0;

  // SLOTS AND IN-FLIGHT COUNT
  // retire is registered, so the count takes a result one cycle after its
  // transfer. Status and the idle check read the count less that pulse, and
  // the hit port's limit uses the count alone, one high for that cycle.
  logic [6:0] next_slot;
  logic [7:0] inflight;
  logic [7:0] inflight_next;
  logic       accept;

  assign accept = hit_valid && hit_ready;
  assign inflight_next = inflight + 8'(accept) - 8'(retire);
  assign stat_inflight = inflight - 8'(retire);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_slot <= 7'd0;
      oldest_slot <= 7'd0;
      inflight <= 8'd0;
    end else begin
      next_slot <= next_slot + 7'(accept);
      oldest_slot <= oldest_slot + 7'(retire);
      inflight <= inflight_next;
    end
  end

  // ACCEPT REGISTER
  logic        acc_valid;
  logic [6:0]  acc_slot;
  logic [63:0] acc_data;
  logic        acc_valid_next;
  logic        relookup_valid;
  logic [6:0]  relookup_slot;
  logic [1:0]  relookup_kind;
  logic        take_acc;

  // A re-lookup record arrives one cycle after its read and goes first, so
  // the accept register holds its hit for that cycle.
  assign take_acc = acc_valid && !relookup_valid;
  assign acc_valid_next = (acc_valid && !take_acc) || accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
      relookup_valid <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      acc_valid <= acc_valid_next;
      relookup_valid <= lookup_rd_grant;
      hit_ready <= cfg_enable && !inflight_next[7] && !retry_pending
                   && (!acc_valid_next || !lookup_rd_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      acc_slot <= next_slot;
      acc_data <= hit_data;
    end
    if (lookup_rd_grant) begin
      relookup_slot <= lookup_rd_slot;
      relookup_kind <= lookup_rd_kind;
    end
  end

  assign rec_wr_en = take_acc;
  assign rec_wr_slot = acc_slot;
  assign rec_wr_data = acc_data;

  // LOOKUP SOURCE SELECT
  logic        src_valid;
  logic [1:0]  src_kind;
  logic [6:0]  src_slot;
  logic [63:14] src_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      src_valid <= 1'b0;
    end else begin
      src_valid <= relookup_valid || acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (relookup_valid) begin
      src_kind <= relookup_kind;
      src_slot <= relookup_slot;
      src_record <= lookup_rd_data[63:14];
    end else if (acc_valid) begin
      src_kind <= KIND_NEW;
      src_slot <= acc_slot;
      src_record <= acc_data[63:14];
    end
  end

  // TAPS, TILES, SETS AND TAGS
  logic [1:0]  material;
  logic [10:0] fine_iu;
  logic [10:0] fine_iv;
  logic [10:0] fine_iu1;
  logic [10:0] fine_iv1;
  logic [8:0]  coarse_iu;
  logic [8:0]  coarse_iv;
  logic [8:0]  coarse_iu1;
  logic [8:0]  coarse_iv1;

  assign material = src_record[15:14];
  assign fine_iu = src_record[28:18];
  assign fine_iv = src_record[41:31];
  assign coarse_iu = src_record[52:44];
  assign coarse_iv = src_record[63:55];
  assign fine_iu1 = fine_iu + 11'd1;
  assign fine_iv1 = fine_iv + 11'd1;
  assign coarse_iu1 = coarse_iu + 9'd1;
  assign coarse_iv1 = coarse_iv + 9'd1;

  logic [31:0] tap_set;
  logic [15:0] tap_quad;
  logic [63:0] tap_fine_tag;
  logic [47:0] tap_coarse_tag;
  logic [7:0]  tap_uniq;

  logic [10:0] fine_u_of [4];
  logic [10:0] fine_v_of [4];
  logic [8:0]  coarse_u_of [4];
  logic [8:0]  coarse_v_of [4];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      fine_u_of[tap] = tap[0] ? fine_iu1 : fine_iu;
      fine_v_of[tap] = tap[1] ? fine_iv1 : fine_iv;
      coarse_u_of[tap] = tap[0] ? coarse_iu1 : coarse_iu;
      coarse_v_of[tap] = tap[1] ? coarse_iv1 : coarse_iv;
      tap_set[4*tap +: 4] = {fine_v_of[tap][3:2], fine_u_of[tap][3:2]};
      tap_set[16+4*tap +: 4] = {coarse_v_of[tap][3:2], coarse_u_of[tap][3:2]};
      tap_quad[2*tap +: 2] = {fine_v_of[tap][1], fine_u_of[tap][1]};
      tap_quad[8+2*tap +: 2] = {coarse_v_of[tap][1], coarse_u_of[tap][1]};
      tap_fine_tag[16*tap +: 16] = {material, fine_v_of[tap][10:4], fine_u_of[tap][10:4]};
      tap_coarse_tag[12*tap +: 12] = {material, coarse_v_of[tap][8:4], coarse_u_of[tap][8:4]};
    end
  end

  // A footprint reaches a second tile in u only when iu[1:0] is 3, likewise in v.
  assign tap_uniq[0] = 1'b1;
  assign tap_uniq[1] = fine_iu[1:0] == 2'd3;
  assign tap_uniq[2] = fine_iv[1:0] == 2'd3;
  assign tap_uniq[3] = tap_uniq[1] && tap_uniq[2];
  assign tap_uniq[4] = 1'b1;
  assign tap_uniq[5] = coarse_iu[1:0] == 2'd3;
  assign tap_uniq[6] = coarse_iv[1:0] == 2'd3;
  assign tap_uniq[7] = tap_uniq[5] && tap_uniq[6];

  logic        look_valid;
  logic [1:0]  look_kind;
  logic [6:0]  look_slot;
  logic [1:0]  look_material;
  logic [7:0]  look_frac;
  logic [3:0]  look_parity;
  logic [7:0]  look_uniq;
  logic [31:0] look_set;
  logic [15:0] look_quad;
  logic [63:0] look_fine_tag;
  logic [47:0] look_coarse_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= src_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_kind <= src_kind;
    look_slot <= src_slot;
    look_material <= material;
    look_frac <= {src_record[54:53], src_record[43:42], src_record[30:29], src_record[17:16]};
    look_parity <= {coarse_iv[0], coarse_iu[0], fine_iv[0], fine_iu[0]};
    look_uniq <= tap_uniq;
    look_set <= tap_set;
    look_quad <= tap_quad;
    look_fine_tag <= tap_fine_tag;
    look_coarse_tag <= tap_coarse_tag;
  end

  // TAG ARRAYS
  logic [3:0]  fine_hit;
  logic [3:0]  fine_pending;
  logic [7:0]  fine_way;
  logic [3:0]  coarse_hit;
  logic [3:0]  coarse_pending;
  logic [7:0]  coarse_way;

  tag_array #(.TAG_WIDTH(16)) u_fine_tags (
    .clk          (clk),
    .reset        (reset),
    .look_set     (look_set[15:0]),
    .look_tag     (look_fine_tag),
    .look_hit     (fine_hit),
    .look_pending (fine_pending),
    .look_way     (fine_way),
    .alloc_en     (alloc_en[3:0]),
    .alloc_set    (lk_set[15:0]),
    .alloc_way    (alloc_way[7:0]),
    .alloc_tag    (lk_fine_tag),
    .complete_en  (fill_complete[0]),
    .complete_set (fill_complete_set[3:0]),
    .complete_way (fill_complete_way[1:0]),
    .invalidate   (cfg_invalidate),
    .line_valid   (line_valid[63:0]),
    .line_pending (line_pending[63:0])
  );

  tag_array #(.TAG_WIDTH(12)) u_coarse_tags (
    .clk          (clk),
    .reset        (reset),
    .look_set     (look_set[31:16]),
    .look_tag     (look_coarse_tag),
    .look_hit     (coarse_hit),
    .look_pending (coarse_pending),
    .look_way     (coarse_way),
    .alloc_en     (alloc_en[7:4]),
    .alloc_set    (lk_set[31:16]),
    .alloc_way    (alloc_way[15:8]),
    .alloc_tag    (lk_coarse_tag),
    .complete_en  (fill_complete[1]),
    .complete_set (fill_complete_set[7:4]),
    .complete_way (fill_complete_way[3:2]),
    .invalidate   (cfg_invalidate),
    .line_valid   (line_valid[127:64]),
    .line_pending (line_pending[127:64])
  );

  // COMPARE RESULT
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk_kind <= look_kind;
    lk_slot <= look_slot;
    lk_material <= look_material;
    lk_frac <= look_frac;
    lk_parity <= look_parity;
    lk_uniq <= look_uniq;
    lk_set <= look_set;
    lk_quad <= look_quad;
    lk_fine_tag <= look_fine_tag;
    lk_coarse_tag <= look_coarse_tag;
    lk_hit <= {coarse_hit, fine_hit};
    lk_pending <= {coarse_pending, fine_pending};
    lk_way <= {coarse_way, fine_way};
  end

  // PAIR COMPARES FOR THE ALLOCATE STAGE
  // The allocate stage corrects each lookup by the one before it. Both are held here one stage earlier, so the set
  // and tag compares between them are registered beside the lookup and leave the allocate cycle.
  logic [15:0] look_tag [8];
  logic [15:0] lk_tag [8];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      look_tag[tap] = look_fine_tag[16*tap +: 16];
      lk_tag[tap] = lk_fine_tag[16*tap +: 16];
      look_tag[tap+4] = {4'd0, look_coarse_tag[12*tap +: 12]};
      lk_tag[tap+4] = {4'd0, lk_coarse_tag[12*tap +: 12]};
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 8; tap++) begin
      for (int other = 0; other < 4; other++) begin
        lk_prev_set_eq[4*tap+other] <= look_set[4*tap +: 4] == lk_set[4*(4*(tap/4)+other) +: 4];
        lk_prev_tag_eq[4*tap+other] <= look_tag[tap] == lk_tag[4*(tap/4)+other];
      end
      lk_done_set_eq[tap] <= look_set[4*tap +: 4] == fill_complete_set[4*(tap/4) +: 4];
    end
  end

endmodule
