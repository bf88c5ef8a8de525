// Front-end bench: coord_tag, miss_unit, latent_cache and record_buf against a texel reference.
module front_end_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // DESIGN SIGNALS
  logic          hit_valid;
  logic          hit_ready;
  logic [63:0]   hit_data;
  logic          req_valid;
  logic          req_ready;
  logic [47:0]   req_data;
  logic          fill_valid;
  logic          fill_ready;
  logic [255:0]  fill_data;
  logic          cfg_enable;
  logic          cfg_invalidate;
  logic [383:0]  cfg_base;
  logic [7:0]    stat_inflight;
  logic [4:0]    stat_entries;
  logic          fill_error;
  logic          retire;
  logic          ret_rd_en;
  logic [6:0]    ret_rd_slot;
  logic [15:0]   ret_rd_data;
  logic          blend_credit;
  logic          tap_valid;
  logic          tap_grid;
  logic [6:0]    tap_slot;
  logic [1:0]    tap_material;
  logic [3:0]    tap_frac;
  logic [255:0]  tap_data;

  logic [6:0]    oldest_slot;
  logic          rec_wr_en;
  logic [6:0]    rec_wr_slot;
  logic [63:0]   rec_wr_data;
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
  logic [1:0]    fill_complete;
  logic [7:0]    fill_complete_set;
  logic [3:0]    fill_complete_way;
  logic [9:0]    fill_complete_entry;
  logic [4:0]    fill_push_entry;
  logic          rd_en;
  logic          rd_grid;
  logic [6:0]    rd_slot;
  logic [1:0]    rd_material;
  logic [3:0]    rd_frac;
  logic [1:0]    rd_parity;
  logic [31:0]   rd_word;

  // UNITS
  coord_tag u_coord_tag (
    .clk (clk), .reset (reset),
    .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_data (hit_data),
    .cfg_enable (cfg_enable), .cfg_invalidate (cfg_invalidate), .stat_inflight (stat_inflight),
    .retire (retire), .oldest_slot (oldest_slot),
    .rec_wr_en (rec_wr_en), .rec_wr_slot (rec_wr_slot), .rec_wr_data (rec_wr_data),
    .lookup_rd_grant (lookup_rd_grant), .lookup_rd_slot (lookup_rd_slot),
    .lookup_rd_kind (lookup_rd_kind), .lookup_rd_data (lookup_rd_data),
    .retry_pending (retry_pending),
    .lk_valid (lk_valid), .lk_kind (lk_kind), .lk_slot (lk_slot), .lk_material (lk_material),
    .lk_frac (lk_frac), .lk_parity (lk_parity), .lk_uniq (lk_uniq), .lk_set (lk_set),
    .lk_quad (lk_quad), .lk_fine_tag (lk_fine_tag), .lk_coarse_tag (lk_coarse_tag),
    .lk_hit (lk_hit), .lk_pending (lk_pending), .lk_way (lk_way),
    .lk_prev_set_eq (lk_prev_set_eq), .lk_prev_tag_eq (lk_prev_tag_eq), .lk_done_set_eq (lk_done_set_eq),
    .alloc_en (alloc_en), .alloc_way (alloc_way),
    .fill_complete (fill_complete),
    .fill_complete_set (fill_complete_set), .fill_complete_way (fill_complete_way),
    .line_valid (line_valid), .line_pending (line_pending)
  );

  miss_unit u_miss_unit (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .lk_valid (lk_valid), .lk_kind (lk_kind), .lk_slot (lk_slot), .lk_material (lk_material),
    .lk_frac (lk_frac), .lk_parity (lk_parity), .lk_uniq (lk_uniq), .lk_set (lk_set),
    .lk_quad (lk_quad), .lk_fine_tag (lk_fine_tag), .lk_coarse_tag (lk_coarse_tag),
    .lk_hit (lk_hit), .lk_pending (lk_pending), .lk_way (lk_way),
    .lk_prev_set_eq (lk_prev_set_eq), .lk_prev_tag_eq (lk_prev_tag_eq), .lk_done_set_eq (lk_done_set_eq),
    .line_valid (line_valid), .line_pending (line_pending),
    .alloc_en (alloc_en), .alloc_way (alloc_way),
    .oldest_slot (oldest_slot),
    .lookup_rd_en (lookup_rd_en), .lookup_rd_slot (lookup_rd_slot), .lookup_rd_kind (lookup_rd_kind),
    .lookup_rd_grant (lookup_rd_grant), .retry_pending (retry_pending),
    .req_valid (req_valid), .req_ready (req_ready), .req_data (req_data), .cfg_base (cfg_base),
    .fill_valid (fill_valid), .fill_ready (fill_ready),
    .fill_push (fill_push), .fill_push_grid (fill_push_grid), .fill_push_set (fill_push_set),
    .fill_push_way (fill_push_way), .fill_push_quad (fill_push_quad), .fill_push_entry (fill_push_entry),
    .fill_complete (fill_complete), .fill_complete_set (fill_complete_set),
    .fill_complete_way (fill_complete_way), .fill_complete_entry (fill_complete_entry),
    .blend_credit (blend_credit),
    .rd_en (rd_en), .rd_grid (rd_grid), .rd_slot (rd_slot), .rd_material (rd_material),
    .rd_frac (rd_frac), .rd_parity (rd_parity), .rd_word (rd_word),
    .stat_entries (stat_entries), .fill_error (fill_error)
  );

  latent_cache u_latent_cache (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .rd_en (rd_en), .rd_grid (rd_grid), .rd_slot (rd_slot), .rd_material (rd_material),
    .rd_frac (rd_frac), .rd_parity (rd_parity), .rd_word (rd_word),
    .fill_ready (fill_ready), .fill_data (fill_data),
    .fill_push (fill_push), .fill_push_grid (fill_push_grid), .fill_push_set (fill_push_set),
    .fill_push_way (fill_push_way), .fill_push_quad (fill_push_quad), .fill_push_entry (fill_push_entry),
    .fill_complete (fill_complete), .fill_complete_set (fill_complete_set),
    .fill_complete_way (fill_complete_way), .fill_complete_entry (fill_complete_entry),
    .tap_valid (tap_valid), .tap_grid (tap_grid), .tap_slot (tap_slot),
    .tap_material (tap_material), .tap_frac (tap_frac), .tap_data (tap_data)
  );

  record_buf u_record_buf (
    .clk (clk), .scan_en (1'b0),
    .wr_en (rec_wr_en), .wr_slot (rec_wr_slot), .wr_data (rec_wr_data),
    .ret_rd_en (ret_rd_en), .ret_rd_slot (ret_rd_slot), .ret_rd_data (ret_rd_data),
    .lookup_rd_en (lookup_rd_en), .lookup_rd_slot (lookup_rd_slot),
    .lookup_rd_grant (lookup_rd_grant), .lookup_rd_data (lookup_rd_data)
  );

  // REFERENCE
  function automatic logic [63:0] texel(input int material, input int grid, input int u, input int v);
    logic [63:0] x;
    x = 64'(material) * 64'h1_0000_0000_0000 + 64'(grid) * 64'h1_0000_0000 + 64'(v) * 64'h1_0000 + 64'(u);
    x = x * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  function automatic logic [47:0] base_of(input int material, input int grid);
    return 48'(2 * material + grid + 1) << 36;
  endfunction

  function automatic logic [255:0] expected_taps(input logic [63:0] record, input int grid);
    int size;
    int iu;
    int iv;
    int material;
    logic [255:0] taps;
    material = int'(record[15:14]);
    if (grid == 0) begin
      size = 2048;
      iu = int'(record[28:18]);
      iv = int'(record[41:31]);
    end else begin
      size = 512;
      iu = int'(record[52:44]);
      iv = int'(record[63:55]);
    end
    for (int tap = 0; tap < 4; tap++) begin
      taps[64*tap +: 64] = texel(material, grid, (iu + tap % 2) % size, (iv + tap / 2) % size);
    end
    return taps;
  endfunction

  function automatic logic [63:0] make_hit(input int tag, input int material, input int fine_u, input int fine_v,
                                           input int coarse_u, input int coarse_v);
    return {11'(coarse_v), 11'(coarse_u), 13'(fine_v), 13'(fine_u), 2'(material), 14'(tag)};
  endfunction

  // BENCH STATE
  int           cycle;
  int           errors;
  logic [63:0]  records [128];
  int           accept_cycle [128];
  logic [127:0] done;
  logic [63:0]  hit_queue [$];
  int           hits_sent;
  int           taps_seen;
  int           coarse_seen;
  int           last_coarse_cycle;
  int           max_latency;
  int           last_progress;
  logic         expect_coarse;
  logic [6:0]   expect_slot;
  int           fill_latency;
  int           fill_latency_max;
  int           req_ready_percent;
  int           credit_period;
  int           credit_hold;
  int           error_pulses;
  int           coarse_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // HIT SOURCE
  logic hit_pending;

  always @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      hit_pending = 1'b0;
    end else begin
      if (hit_valid && hit_ready) begin
        records[hits_sent % 128] = hit_data;
        accept_cycle[hits_sent % 128] = cycle;
        hits_sent = hits_sent + 1;
        hit_pending = 1'b0;
      end
      if (!hit_pending && hit_queue.size() != 0) begin
        hit_data <= hit_queue.pop_front();
        hit_valid <= 1'b1;
        hit_pending = 1'b1;
      end else if (!hit_pending) begin
        hit_valid <= 1'b0;
      end
    end
  end

  // FILL SOURCE
  logic [47:0] request_addr [$];
  int          request_time [$];
  int          beat;
  int          stray_beat;
  logic        sending;
  logic [47:0] tile_addr;

  function automatic logic [255:0] fill_beat(input logic [47:0] addr, input int quad);
    int grid;
    int material;
    int tile_u;
    int tile_v;
    logic [47:0] offset;
    logic [255:0] data;
    material = int'(addr[47:36] - 12'd1) / 2;
    grid = int'(addr[47:36] - 12'd1) % 2;
    offset = addr - base_of(material, grid);
    if (grid == 0) begin
      tile_u = int'(offset[15:7]);
      tile_v = int'(offset[24:16]);
    end else begin
      tile_u = int'(offset[13:7]);
      tile_v = int'(offset[20:14]);
    end
    for (int texel_index = 0; texel_index < 4; texel_index++) begin
      data[64*texel_index +: 64] = texel(material, grid, 4 * tile_u + 2 * (quad % 2) + texel_index % 2,
                                         4 * tile_v + 2 * (quad / 2) + texel_index / 2);
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
      fill_valid <= 1'b0;
      sending = 1'b0;
      beat = 0;
    end else begin
      req_ready <= $urandom_range(99) < req_ready_percent;
      if (req_valid && req_ready) begin
        request_addr.push_back(req_data);
        request_time.push_back(cycle + fill_latency + $urandom_range(fill_latency_max));
      end
      if (fill_valid && fill_ready && sending) begin
        beat = beat + 1;
        if (beat == 4) begin
          beat = 0;
          sending = 1'b0;
        end
      end
      if (!sending && request_addr.size() != 0 && request_time[0] <= cycle) begin
        tile_addr = request_addr.pop_front();
        void'(request_time.pop_front());
        sending = 1'b1;
      end
      if (stray_beat) begin
        fill_valid <= !fill_valid;
        stray_beat = fill_valid ? 0 : 1;
      end else if (sending) begin
        fill_valid <= 1'b1;
        fill_data <= fill_beat(tile_addr, beat);
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // DECODER CREDITS
  int credit_due [$];
  int last_credit;

  always @(posedge clk) begin
    blend_credit <= 1'b0;
    if (!reset && credit_due.size() != 0 && credit_due[0] <= cycle
        && cycle >= last_credit + credit_period && !credit_hold) begin
      void'(credit_due.pop_front());
      blend_credit <= 1'b1;
      last_credit = cycle;
    end
  end

  // TAP CHECK
  always @(posedge clk) begin
    if (!reset && tap_valid) begin
      taps_seen = taps_seen + 1;
      last_progress = cycle;
      if (tap_grid != expect_coarse || (expect_coarse && tap_slot != expect_slot)) begin
        $display("ERROR cycle %0d: grid %0d of slot %0d out of order", cycle, tap_grid, tap_slot);
        errors = errors + 1;
      end
      if (tap_data != expected_taps(records[tap_slot], int'(tap_grid))) begin
        $display("ERROR cycle %0d: slot %0d grid %0d data %h expected %h", cycle, tap_slot, tap_grid,
                 tap_data, expected_taps(records[tap_slot], int'(tap_grid)));
        errors = errors + 1;
      end
      if (tap_material != records[tap_slot][15:14]
          || tap_frac != (tap_grid ? {records[tap_slot][54:53], records[tap_slot][43:42]}
                                   : {records[tap_slot][30:29], records[tap_slot][17:16]})) begin
        $display("ERROR cycle %0d: slot %0d material or fraction", cycle, tap_slot);
        errors = errors + 1;
      end
      if (done[tap_slot]) begin
        $display("ERROR cycle %0d: slot %0d read twice", cycle, tap_slot);
        errors = errors + 1;
      end
      expect_coarse = !tap_grid;
      expect_slot = tap_slot;
      if (tap_grid) begin
        done[tap_slot] = 1'b1;
        coarse_seen = coarse_seen + 1;
        coarse_cycles.push_back(cycle);
        last_coarse_cycle = cycle;
        credit_due.push_back(cycle + 2);
        if (cycle - accept_cycle[tap_slot] > max_latency) begin
          max_latency = cycle - accept_cycle[tap_slot];
        end
      end
    end
  end

  // RETIREMENT
  logic [6:0] retire_slot;
  logic       read_issued;

  always @(posedge clk) begin
    if (reset) begin
      ret_rd_en <= 1'b0;
      retire <= 1'b0;
      retire_slot = 7'd0;
      read_issued = 1'b0;
    end else begin
      retire <= 1'b0;
      ret_rd_en <= 1'b0;
      if (read_issued) begin
        if (ret_rd_data != records[retire_slot][15:0]) begin
          $display("ERROR cycle %0d: record of slot %0d reads %h", cycle, retire_slot, ret_rd_data);
          errors = errors + 1;
        end
        done[retire_slot] = 1'b0;
        retire <= 1'b1;
        retire_slot = retire_slot + 7'd1;
        read_issued = 1'b0;
      end else if (ret_rd_en) begin
        read_issued = 1'b1;
      end else if (done[retire_slot] && !retire) begin
        ret_rd_en <= 1'b1;
        ret_rd_slot <= retire_slot;
      end
    end
  end

  int fill_idle;
  int fill_stall;

  always @(posedge clk) begin
    if (!reset && !fill_valid) fill_idle = fill_idle + 1;
    if (!reset && fill_valid && !fill_ready) fill_stall = fill_stall + 1;
  end

  always @(posedge clk) begin
    if (!reset && fill_error) begin
      error_pulses = error_pulses + 1;
    end
  end

  // TRACE
  always @(posedge clk) begin
    if (!reset && $test$plusargs("trace")) begin
      if (hit_valid && hit_ready) $display("%0d accept %h", cycle, hit_data);
      if (lk_valid) $display("%0d lookup slot %0d kind %0d hit %b pending %b uniq %b ok %b fail %b", cycle, lk_slot,
                             lk_kind, lk_hit, lk_pending, lk_uniq, u_miss_unit.alloc_ok, u_miss_unit.alloc_fail);
      if (req_valid && req_ready) $display("%0d request %h", cycle, req_data);
      if (fill_valid && fill_ready) $display("%0d beat", cycle);
      if (fill_complete != 0) $display("%0d complete %b sets %h ways %h", cycle, fill_complete,
                                       fill_complete_set, fill_complete_way);
      if (rd_en) $display("%0d read grid %0d slot %0d", cycle, rd_grid, rd_slot);
      if (lookup_rd_grant) $display("%0d relookup slot %0d kind %0d", cycle, lookup_rd_slot, lookup_rd_kind);
    end
  end

  // EVENT COUNTS
  int victim_lost;
  int joined_previous;
  int completed_late;
  int allocate_failed;
  int relookups;

  always @(posedge clk) begin
    if (!reset && lk_valid) begin
      for (int tap = 0; tap < 8; tap++) begin
        if (lk_uniq[tap] && lk_hit[tap] && !u_miss_unit.class_hit[tap]) victim_lost = victim_lost + 1;
        if (lk_uniq[tap] && !lk_hit[tap] && !lk_pending[tap] && u_miss_unit.class_pending[tap])
          joined_previous = joined_previous + 1;
        if (lk_uniq[tap] && lk_pending[tap] && u_miss_unit.class_hit[tap]) completed_late = completed_late + 1;
      end
      if (u_miss_unit.alloc_fail) allocate_failed = allocate_failed + 1;
      if (lk_kind == 2'd2) relookups = relookups + 1;
    end
  end

  // PHASES
  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while (hit_queue.size() != 0 || hit_valid || coarse_seen != hits_sent) begin
      @(posedge clk);
      if (cycle - last_progress > limit) begin
        $display("ERROR cycle %0d: no progress, %0d of %0d hits read, %0d in flight", cycle, coarse_seen,
                 hits_sent, stat_inflight);
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_until_count(input int target);
    while (coarse_cycles.size() < target) begin
      @(posedge clk);
    end
  endtask

  function automatic int interval_x100(input int first, input int last);
    return 100 * (coarse_cycles[last] - coarse_cycles[first]) / (last - first);
  endfunction

  int lone_latency;
  int count;

  initial begin
    cycle = 0;
    stray_beat = 0;
    victim_lost = 0;
    joined_previous = 0;
    completed_late = 0;
    allocate_failed = 0;
    relookups = 0;
    errors = 0;
    hits_sent = 0;
    done = '0;
    expect_coarse = 1'b0;
    fill_latency = 40;
    fill_latency_max = 0;
    req_ready_percent = 100;
    credit_period = 1;
    credit_hold = 0;
    last_credit = 0;
    cfg_enable = 1'b0;
    cfg_invalidate = 1'b0;
    for (int index = 0; index < 8; index++) begin
      cfg_base[48*index +: 48] = base_of(index / 2, index % 2);
    end
    fill_data = '0;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // A beat with no request outstanding is dropped and flagged.
    stray_beat = 1;
    repeat (4) @(posedge clk);
    if (error_pulses != 1) begin
      $display("ERROR: %0d fill error pulses for one stray beat", error_pulses);
      errors = errors + 1;
    end
    cfg_enable <= 1'b1;

    // Lone hit latency, first a miss and then a hit on the same tiles
    hit_queue.push_back(make_hit(1, 0, 4 * 100 + 1, 4 * 77 + 2, 4 * 30 + 3, 4 * 9 + 1));
    wait_idle(2000);
    max_latency = 0;
    hit_queue.push_back(make_hit(2, 0, 4 * 100 + 1, 4 * 77 + 2, 4 * 30 + 3, 4 * 9 + 1));
    wait_idle(2000);
    lone_latency = max_latency;
    $display("FIGURE lone_hit_accept_to_coarse_taps %0d", lone_latency);
    if (lone_latency > 8) begin
      errors = errors + 1;
    end

    // Review case R1: four hits pin the four ways of fine set 0 while the
    // decoder holds its credits, and a fifth hit needs a fifth tile there.
    for (int way = 0; way < 4; way++) begin
      hit_queue.push_back(make_hit(10 + way, 1, 4 * (4 * (4 * way)), 0, 8, 8));
    end
    hit_queue.push_back(make_hit(19, 1, 4 * 4 * 4, 0, 8, 8));
    wait_idle(2000);

    // The first two take the credits and release their pins at the bank read.
    credit_hold = 1;
    hit_queue.push_back(make_hit(40, 1, 4 * 4 * 4, 0, 8, 8));
    hit_queue.push_back(make_hit(41, 1, 4 * 4 * 4, 0, 8, 8));
    for (int way = 0; way < 4; way++) begin
      hit_queue.push_back(make_hit(20 + way, 1, 4 * (4 * (4 * way)), 0, 8, 8));
    end
    hit_queue.push_back(make_hit(30, 1, 4 * 4 * 16, 0, 8, 8));
    repeat (300) @(posedge clk);
    credit_hold = 0;
    wait_idle(2000);

    // Review case R3: set 0 holds P, Q, R and Y with Y least recently used.
    // Hit A misses X and takes Y's way while hit B, one cycle behind, hits Y.
    for (int tile = 0; tile < 4; tile++) begin
      hit_queue.push_back(make_hit(50 + tile, 2, 4 * 4 * 4 * tile, 0, 8, 8));
      wait_idle(2000);
    end
    for (int tile = 0; tile < 3; tile++) begin
      hit_queue.push_back(make_hit(54 + tile, 2, 4 * 4 * 4 * tile, 0, 8, 8));
      wait_idle(2000);
    end
    hit_queue.push_back(make_hit(57, 2, 4 * 4 * 4 * 4, 0, 8, 8));
    hit_queue.push_back(make_hit(58, 2, 4 * 4 * 4 * 3, 0, 8, 8));
    wait_idle(2000);

    // All-miss throughput: eight new tiles a hit, fill latency 40
    coarse_cycles.delete();
    fill_idle = 0;
    fill_stall = 0;
    for (int index = 0; index < 40; index++) begin
      hit_queue.push_back(make_hit(index, 3, 4 * (8 * index + 3) + 1, 4 * (4 * index + 3) + 2,
                                   4 * (8 * index + 3) + 1, 4 * (4 * index + 3) + 2));
    end
    wait_until_count(30);
    $display("fill port idle %0d stalled %0d cycles", fill_idle, fill_stall);
    wait_idle(3000);
    $display("FIGURE allmiss_interval_x100 %0d", interval_x100(10, 39));
    if (interval_x100(10, 39) > 3200) begin
      errors = errors + 1;
    end

    // All-miss on a diagonal, so that every other hit reuses the same eight sets
    coarse_cycles.delete();
    fill_idle = 0;
    fill_stall = 0;
    for (int index = 0; index < 48; index++) begin
      hit_queue.push_back(make_hit(index, index % 4, 4 * (8 * index + 403) + 2, 4 * (8 * index + 403) + 1,
                                   4 * (8 * index + 3) + 3, 4 * (8 * index + 3)));
    end
    wait_until_count(40);
    $display("fill port idle %0d stalled %0d cycles", fill_idle, fill_stall);
    wait_idle(3000);
    $display("FIGURE allmiss_diagonal_interval_x100 %0d", interval_x100(0, 47));
    if (interval_x100(0, 47) > 3200) begin
      errors = errors + 1;
    end

    // All-hit throughput with a decoder taking a hit every 12 cycles
    credit_period = 12;
    coarse_cycles.delete();
    for (int index = 0; index < 40; index++) begin
      hit_queue.push_back(make_hit(index, 3, 4 * (8 * (index % 4) + 3) + 1, 4 * (4 * (index % 4) + 3) + 2,
                                   4 * (8 * (index % 4) + 3) + 1, 4 * (4 * (index % 4) + 3) + 2));
    end
    wait_idle(3000);
    $display("FIGURE allhit_interval_x100 %0d", interval_x100(10, 39));
    if (interval_x100(10, 39) > 1200) begin
      errors = errors + 1;
    end

    // The front end alone, with credits back at once
    credit_period = 1;
    coarse_cycles.delete();
    for (int index = 0; index < 40; index++) begin
      hit_queue.push_back(make_hit(index, 3, 4 * (8 * (index % 4) + 3) + 1, 4 * (4 * (index % 4) + 3) + 2,
                                   4 * (8 * (index % 4) + 3) + 1, 4 * (4 * (index % 4) + 3) + 2));
    end
    wait_idle(3000);
    $display("FIGURE allhit_front_end_interval_x100 %0d", interval_x100(10, 39));

    // Random traffic over a small area, so that sets, tiles and entries collide
    fill_latency = 5;
    fill_latency_max = 60;
    req_ready_percent = 70;
    credit_period = 3;
    for (count = 0; count < 4000; count++) begin
      hit_queue.push_back(make_hit(count, $urandom_range(3), $urandom_range(4 * 96 - 1),
                                   $urandom_range(4 * 48 - 1), $urandom_range(4 * 40 - 1),
                                   $urandom_range(4 * 40 - 1)));
      if (hit_queue.size() > 8) begin
        @(posedge clk);
        while (hit_queue.size() > 8) begin
          @(posedge clk);
          if (cycle - last_progress > 3000) begin
            $display("ERROR cycle %0d: no progress in random traffic", cycle);
            $display("BENCH FAIL");
            $finish;
          end
        end
      end
    end
    wait_idle(3000);

    // Grid edges wrap
    hit_queue.push_back(make_hit(7, 2, 13'h1FFF, 13'h1FFF, 11'h7FF, 11'h7FF));
    hit_queue.push_back(make_hit(8, 2, 13'h1FFE, 13'h0003, 11'h7FC, 11'h7FF));
    wait_idle(2000);

    $display("hits %0d, taps %0d, longest accept to coarse taps %0d cycles", hits_sent, taps_seen, max_latency);
    $display("victims lost %0d, joins of the previous allocate %0d, late completions %0d, failed allocations %0d, ready re-lookups %0d",
             victim_lost, joined_previous, completed_late, allocate_failed, relookups);
    if (victim_lost == 0 || joined_previous == 0 || completed_late == 0 || allocate_failed == 0 || relookups == 0) begin
      $display("ERROR: a correction or path was never exercised");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
