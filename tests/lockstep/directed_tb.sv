// Directed traffic for the miss unit's joins across the request table wrap and the lookup corrections.
`timescale 1ns/1ps
module lockstep_directed_tb;
  import ndc_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h800;
  localparam logic [11:0] SHIFT0 = 12'h804;
  localparam logic [11:0] BASE0 = 12'h810;
  localparam int ENTRIES = 24;

  // CLOCKS, RESETS AND PORTS
  real core_period_ns = 0.943;
  real reg_period_ns = 5.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [63:0] hit_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [79:0] res_data;
  logic req_valid;
  logic req_ready = 1'b1;
  logic [47:0] req_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [255:0] fill_data = '0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pattie_ndc dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHARED STATE
  longint cycle = 0;
  longint requests = 0;               // since reset, so the table entry of a request is this count modulo 24
  longint results = 0;
  longint hits_sent = 0;
  int fill_latency = 40;              // core cycles from a request, or the previous tile's last beat, to a beat
  int beat_gap = 3;
  logic [47:0] base [8];
  logic [63:0] pattern = 64'h5DEE_CE66_D1B5_4A32;

  // FILL SOURCE
  // Tiles are answered in request order, four beats each.
  longint request_cycle [$];
  int beat = 0;
  longint next_beat_cycle = 0;

  always @(posedge clk_core) begin : core_side
    bit req_taken;
    bit fill_taken;

    cycle++;
    req_taken = req_valid === 1'b1 && req_ready === 1'b1;
    fill_taken = fill_valid === 1'b1 && fill_ready === 1'b1;
    if (res_valid === 1'b1 && res_ready === 1'b1)
      results++;
    if (req_taken) begin
      requests++;
      request_cycle.push_back(cycle);
    end

    if (fill_taken) begin
      beat++;
      next_beat_cycle = cycle + longint'(beat_gap) + 1;
      if (beat == 4) begin
        beat = 0;
        void'(request_cycle.pop_front());
        next_beat_cycle = cycle + longint'(fill_latency) + 1;
      end
    end

    if (fill_valid === 1'b1 && !fill_taken) begin
      fill_valid <= 1'b1;
    end else if (request_cycle.size() > 0 && cycle >= next_beat_cycle
                 && cycle >= request_cycle[0] + longint'(fill_latency)) begin
      pattern = {pattern[62:0], pattern[63] ^ pattern[62] ^ pattern[60] ^ pattern[59]};
      fill_valid <= 1'b1;
      fill_data <= {4{pattern}};
    end else begin
      fill_valid <= 1'b0;
    end
  end

  // REGISTER HOST
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
  endtask

  task automatic configure();
    for (int m = 0; m < 4; m++)
      for (int word = 16 * m; word < 16 * m + 12; word++)
        for (int slice = 0; slice < 8; slice++)
          reg_write(12'(8 * word + slice), 32'h9E37_79B9 * 32'(8 * word + slice + 1));
    for (int i = 0; i < 8; i++) begin
      base[i] = 48'h0000_4000_0000 * 48'(i + 1);
      reg_write(BASE0 + 12'(2 * i), base[i][31:0]);
      reg_write(BASE0 + 12'(2 * i + 1), {16'd0, base[i][47:32]});
    end
    for (int m = 0; m < 4; m++)
      reg_write(SHIFT0 + 12'(m), 32'h0000_0033);
    reg_write(CTRL, 32'd1);
  endtask

  // HIT PORT
  // Footprint of one grid, by tile corner and span: a span of 2 reaches the next tile in that direction.
  typedef struct {
    int tile_u;
    int tile_v;
    int span_u;
    int span_v;
  } footprint_t;

  function automatic int texel(int tile, int span);
    return 4 * tile + (span == 2 ? 3 : 1);
  endfunction

  function automatic logic [63:0] hit_of(footprint_t fine, footprint_t coarse, int fraction);
    return make_hit(14'(hits_sent), 2'd1,
                    coordinate(texel(fine.tile_u, fine.span_u) % 2048, fraction),
                    coordinate(texel(fine.tile_v, fine.span_v) % 2048, fraction),
                    11'(coordinate(texel(coarse.tile_u, coarse.span_u) % 512, fraction)),
                    11'(coordinate(texel(coarse.tile_v, coarse.span_v) % 512, fraction)));
  endfunction

  // Offers a hit in the cycle after the call and returns once it is taken.
  task automatic send_hit(logic [63:0] hit);
    longint guard;
    guard = cycle + 5000;
    hit_valid <= 1'b1;
    hit_data <= hit;
    do
      @(posedge clk_core);
    while (hit_ready !== 1'b1 && cycle < guard);
    if (cycle >= guard)
      $fatal(1, "directed traffic: hit_ready stayed low for 5000 cycles");
    hit_valid <= 1'b0;
    hits_sent++;
  endtask

  task automatic idle(int edges);
    repeat (edges) @(posedge clk_core);
  endtask

  task automatic drain();
    longint guard;
    guard = cycle + 20000;
    while ((results != hits_sent || request_cycle.size() != 0 || req_valid === 1'b1) && cycle < guard)
      @(posedge clk_core);
    if (cycle >= guard)
      $fatal(1, "directed traffic: the block did not drain (%0d hits, %0d results)", hits_sent, results);
    idle(4);
  endtask

  // TILES
  // Every case takes new tiles, so its first lookup misses. The other grid of a case uses a warm tile.
  int next_fine = 0;
  int next_coarse = 0;
  footprint_t warm_fine = '{300, 300, 1, 1};
  footprint_t warm_coarse = '{100, 100, 1, 1};

  function automatic footprint_t new_fine(int span_u, int span_v);
    footprint_t tiles;
    tiles = '{2 * (next_fine % 64), 2 * (next_fine / 64) + 8, span_u, span_v};
    next_fine++;
    return tiles;
  endfunction

  function automatic footprint_t new_coarse(int span_u, int span_v);
    footprint_t tiles;
    tiles = '{2 * (next_coarse % 32), 2 * (next_coarse / 32), span_u, span_v};
    next_coarse++;
    return tiles;
  endfunction

  // Brings both warm tiles in again, then moves the table tail to entry: one new fine tile a filler, the last
  // lag fillers left in flight, so the head stands lag entries behind the tail.
  task automatic place_tail(int entry, int lag);
    int fillers;
    int rounds;
    fill_latency = 2;
    beat_gap = 0;
    send_hit(hit_of(warm_fine, warm_coarse, 0));
    drain();
    rounds = 0;
    do begin
      rounds++;
      if (rounds > 4)
        $fatal(1, "directed traffic: the tail did not reach entry %0d", entry);
      fillers = int'((longint'(entry - lag + 2 * ENTRIES) - requests % ENTRIES) % ENTRIES);
      repeat (fillers) begin
        send_hit(hit_of(new_fine(1, 1), warm_coarse, 1));
        idle(2);
      end
      drain();
    end while (requests % ENTRIES != longint'((entry - lag + ENTRIES) % ENTRIES));
    fill_latency = 60;
    beat_gap = 3;
    repeat (lag) begin
      send_hit(hit_of(new_fine(1, 1), warm_coarse, 1));
      idle(1);
    end
    idle(8);
    if (requests % ENTRIES != longint'(entry))
      $fatal(1, "directed traffic: the tail stands at entry %0d, not %0d", requests % ENTRIES, entry);
  endtask

  // CASES
  int wrap_cases = 0;
  int join_cases = 0;
  int complete_cases = 0;

  // A takes new tiles across the wrap, and B joins all of them a few cycles later without taking an entry in
  // that grid. Completions are spread, so the older entries finish well before the youngest.
  task automatic wrap_case(bit coarse, int entry, int lag, int span_u, int span_v);
    footprint_t tiles;
    logic [63:0] first;
    tiles = coarse ? new_coarse(span_u, span_v) : new_fine(span_u, span_v);
    place_tail(entry, lag);
    fill_latency = 30;
    beat_gap = 3;
    first = coarse ? hit_of(warm_fine, tiles, 2) : hit_of(tiles, warm_coarse, 2);
    send_hit(first);
    idle(6);
    send_hit(coarse ? hit_of(warm_fine, tiles, 3) : hit_of(tiles, warm_coarse, 3));
    drain();
    wrap_cases++;
    $display("wrap case %0d: grid %0d, tail %0d, head lag %0d, span %0dx%0d, done at core cycle %0d",
             wrap_cases, coarse, entry, lag, span_u, span_v, cycle);
  endtask

  // B follows A by gap cycles on the same new tiles, so at gap 1 its lookup misses and the allocate stage
  // turns the miss into a join on the line that A has just taken.
  task automatic join_case(bit coarse, int gap, int span_u, int span_v);
    footprint_t tiles;
    tiles = coarse ? new_coarse(span_u, span_v) : new_fine(span_u, span_v);
    fill_latency = 30;
    beat_gap = 2;
    send_hit(coarse ? hit_of(warm_fine, tiles, 0) : hit_of(tiles, warm_coarse, 0));
    idle(gap - 1);
    send_hit(coarse ? hit_of(warm_fine, tiles, 1) : hit_of(tiles, warm_coarse, 1));
    drain();
    join_cases++;
  endtask

  // B joins the tile of A in one grid and takes a new tile in the other. Its delay moves B's lookup and
  // allocate cycles across the completion of that tile.
  task automatic complete_case(bit coarse, int delay);
    footprint_t shared_tiles;
    footprint_t other;
    shared_tiles = coarse ? new_coarse(1, 1) : new_fine(1, 1);
    other = coarse ? new_fine(1, 1) : new_coarse(1, 1);
    fill_latency = 2;
    beat_gap = 0;
    send_hit(coarse ? hit_of(warm_fine, shared_tiles, 0) : hit_of(shared_tiles, warm_coarse, 0));
    idle(delay);
    send_hit(coarse ? hit_of(other, shared_tiles, 1) : hit_of(shared_tiles, other, 1));
    drain();
    complete_cases++;
  endtask

  // REACHED CASES
  // Counted inside the current design, so a run that no longer reaches a case fails instead of passing.
  longint wrap_joins = 0;
  longint join_corrections = 0;
  longint complete_corrections = 0;

  always @(posedge clk_core) begin : reached
    logic [7:0] uniq;
    logic [7:0] pending;
    logic [7:0] corrected;
    logic [7:0] raw;
    logic [7:0] taps;
    if (rst_core_n === 1'b1 && dut.u_new.u_miss_unit.lk_valid === 1'b1 && dut.u_new.u_miss_unit.alloc_ok === 1'b1) begin
      uniq = dut.u_new.u_miss_unit.lk_uniq;
      raw = dut.u_new.u_miss_unit.lk_pending;
      corrected = dut.u_new.u_miss_unit.class_pending;
      for (int grid = 0; grid < 2; grid++) begin
        pending = uniq & corrected & (grid == 0 ? 8'h0F : 8'hF0);
        if (pending != 0 && !dut.u_new.u_miss_unit.alloc_grid[grid]
            && (dut.u_new.u_miss_unit.pending_found[grid] & ~dut.u_new.u_miss_unit.entry_upper) != 0
            && (dut.u_new.u_miss_unit.pending_found[grid] & dut.u_new.u_miss_unit.entry_upper) != 0)
          wrap_joins++;
      end
      if ((uniq & corrected & ~raw) != 0)
        join_corrections++;
      for (int grid = 0; grid < 2; grid++) begin
        taps = grid == 0 ? 8'h0F : 8'hF0;
        if ((uniq & raw & ~corrected & taps) != 0 && dut.u_new.u_miss_unit.fill_complete[grid])
          complete_corrections++;
      end
    end
  end

  // Shortest core reset in clk_core edges: 8 core cycles, and 3 clk_reg cycles for the register side to finish
  // copying its read data before the core can perform the access again
  function automatic int core_reset_minimum();
    int edges;
    edges = int'($ceil(3.0 * reg_period_ns / core_period_ns - 1.0e-6));
    return edges > 8 ? edges : 8;
  endfunction

  // MAIN
  initial begin : main
    fork
      forever begin
        #(core_period_ns - 0.471) clk_core = 1'b1;
        #(0.471) clk_core = 1'b0;
      end
      begin
        #(1.377);
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
      end
    join_none

    fork
      begin
        repeat (core_reset_minimum() + 1) @(posedge clk_core);
        #(0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (5) @(posedge clk_reg);
        #(1.1);
        rst_reg_n = 1'b1;
      end
    join
    configure();
    $display("directed traffic: configured at core cycle %0d", cycle);
    @(posedge clk_core);

    // Wrap joins in the fine grid, then in the coarse grid
    for (int coarse = 0; coarse < 2; coarse++) begin
      for (int entry = 20; entry < 24; entry++) begin
        wrap_case(coarse, entry, 0, 2, 2);
        wrap_case(coarse, entry, 2, 2, 2);
        wrap_case(coarse, entry, 0, 2, 1);
        wrap_case(coarse, entry, 1, 1, 2);
      end
    end

    // Join corrections
    for (int coarse = 0; coarse < 2; coarse++)
      for (int gap = 1; gap <= 3; gap++) begin
        join_case(coarse, gap, 1, 1);
        join_case(coarse, gap, 2, 2);
      end

    // Completion corrections
    for (int coarse = 0; coarse < 2; coarse++)
      for (int delay = 0; delay <= 20; delay++)
        complete_case(coarse, delay);

    $display("directed traffic: %0d wrap cases, %0d join cases, %0d completion cases, %0d hits, %0d requests",
             wrap_cases, join_cases, complete_cases, hits_sent, requests);
    $display("reached: %0d joins across the wrap, %0d join corrections, %0d completion corrections",
             wrap_joins, join_corrections, complete_corrections);
    if (wrap_joins == 0 || join_corrections == 0 || complete_corrections == 0)
      $fatal(1, "directed traffic: a case was never reached");
    $display("DIRECTED DONE");
    $finish;
  end

endmodule
