`timescale 1ns/1ps

module pattie_ndc_tb;
  import ndc_model_pkg::*;

  // REGISTER MAP

  localparam logic [11:0] CTRL = 12'h800;
  localparam logic [11:0] STATUS = 12'h801;
  localparam logic [11:0] ERROR = 12'h802;
  localparam logic [11:0] CONFIG = 12'h803;
  localparam logic [11:0] SHIFT0 = 12'h804;
  localparam logic [11:0] BASE0 = 12'h810;

  // RUN SETTINGS

  real period_ns = 0.943;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 1.313;
  int seed = 1;
  string test_name = "";
  int errors = 0;
  int macs = 0;
  bit macs_printed = 0;
  longint cycle = 0;

  // CLOCKS, RESETS AND PORTS

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [63:0] hit_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [79:0] res_data;
  logic req_valid;
  logic req_ready = 1'b0;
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

  // FAILURES

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s (%0.3f ns, core cycle %0d)", message, $realtime, cycle);
    $error("%s", message);
    if (errors >= 10)
      $finish;
  endtask

  // RANDOM STREAMS

  // Each port has its own stream, so back-pressure on one port leaves the others' sequences alone.
  localparam int RNG_MAIN = 0;
  localparam int RNG_HIT = 1;
  localparam int RNG_RES = 2;
  localparam int RNG_REQ = 3;
  localparam int RNG_FILL = 4;
  logic [63:0] rng_state [5];

  function automatic logic [31:0] random_word(int stream);
    logic [63:0] s;
    s = rng_state[stream];
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    rng_state[stream] = s;
    return s[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_word(stream) % 32'(limit));
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_below(stream, 100) < percent;
  endfunction

  function automatic logic [255:0] random_wide(int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_word(stream);
    return value;
  endfunction

  // BENCH COPY OF THE REGISTERS

  logic [255:0] store_copy [64];
  logic [255:0] staging_copy = '0;
  logic [7:0] shift_copy [4];
  logic [7:0] shift_plan [4];
  logic [47:0] base_copy [8];                // index 2m+g
  logic [47:0] base_plan [8];
  bit ctrl_enable = 0;
  bit host_enable = 0;                       // hit_ready may be high
  bit enable_write_open = 0;
  int unsigned texture_version = 0;
  bit shift_moving [4];
  logic [7:0] shift_before [4];
  logic [7:0] shift_after [4];

  // SCOREBOARD

  typedef struct packed {
    logic [63:0] hit;
    logic [79:0] expected;
    logic [7:0]  expected_shift;
    logic [7:0]  alternate_shift;
    logic        has_alternate;
    logic [31:0] accept_cycle;
  } flight_t;

  flight_t inflight [$];
  logic [63:0] hit_queue [$];
  int tile_need [logic [47:0]];
  int requested [logic [47:0]];
  longint answered [logic [47:0]];
  int requests_by_tile [logic [47:0]];
  logic [47:0] request_log [$];

  int accepted_count = 0;
  int result_count = 0;
  int request_count = 0;
  int requests_at_reset = 0;                 // table entry 0 from the last core reset
  int beat_count = 0;
  int last_latency = 0;
  longint last_result_cycle = 0;
  bit record_results = 0;
  longint result_cycles [$];
  real beat_times [$];
  logic [13:0] next_tag = 14'd1;

  // SHADOW TAGS

  // Line sets are indexed 16g + set. The order lists valid ways, least recently used first.
  logic [47:0] shadow_tile [32][4];
  int shadow_u [32][4];
  int shadow_v [32][4];
  bit shadow_valid [32][4];
  bit shadow_pinned [32][4];
  int shadow_order [32][$];
  int shadow_targets [32][$];               // ways still to be evicted
  logic [47:0] shadow_expected [$];
  int old_u [32][4];
  int old_v [32][4];
  bit old_valid [32][4];

  // TRAFFIC SETTINGS

  int hit_gap_percent = 0;
  int res_ready_percent = 100;
  int req_ready_percent = 100;
  int fill_gap_percent = 0;
  int fill_latency = 8;
  int fill_latency_spread = 0;
  int fill_spacing = 0;                      // least cycles between the first beats of two tiles
  bit res_hold = 0;
  bit sinks_wait = 0;                        // ready only after valid is seen
  bit fill_pause = 0;
  bit spurious_beat = 0;
  bit spurious_in_port = 0;
  bit traffic_on = 0;
  bit paired_flow = 0;                       // hits offered only as results leave
  int paired_count = 0;
  bit traffic_cached = 0;
  logic [3:0] traffic_materials = 4'b0111;
  int traffic_hot_percent = 70;
  int traffic_depth = 1000;                  // hits queued and in flight

  typedef struct packed {
    logic [47:0] address;
    logic [31:0] due;
  } fill_job_t;

  fill_job_t fill_jobs [$];
  int fill_beat_index = 0;

  // RESET TRACKING

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_judged = 0;
  bit core_in_reset = 0;
  real core_reset_time = 0.0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_judged = 0;
  bit host_abort = 0;
  bit host_early = 0;                        // next access starts as rst_reg_n rises
  int ack_rises = 0;

  // MODEL ACCESS

  function automatic material_words_t words_of(int m);
    material_words_t words;
    for (int c = 0; c < 12; c++)
      words[256*c +: 256] = store_copy[16*m + c];
    return words;
  endfunction

  function automatic logic [79:0] expected_for(logic [63:0] hit, logic [7:0] shift);
    int m;
    m = int'(hit_material(hit));
    return expected_result(hit, base_copy[2*m], base_copy[2*m+1], words_of(m), shift, texture_version);
  endfunction

  // Tile addresses of every tap of a hit, with the base registers in force
  function automatic void hit_tiles(logic [63:0] hit, output logic [47:0] tiles [8]);
    int m;
    m = int'(hit_material(hit));
    for (int g = 0; g < 2; g++)
      for (int t = 0; t < 4; t++)
        tiles[4*g + t] = hit_tile(hit, base_copy[2*m + g], g, t);
  endfunction

  function automatic void need_tiles(logic [63:0] hit, int delta);
    logic [47:0] tiles [8];
    bit seen;
    hit_tiles(hit, tiles);
    for (int i = 0; i < 8; i++) begin
      seen = 0;
      for (int j = 0; j < i; j++)
        if (tiles[j] == tiles[i])
          seen = 1;
      if (!seen) begin
        if (tile_need.exists(tiles[i]))
          tile_need[tiles[i]] = tile_need[tiles[i]] + delta;
        else
          tile_need[tiles[i]] = delta;
        if (tile_need[tiles[i]] <= 0)
          tile_need.delete(tiles[i]);
      end
    end
  endfunction

  // PORT EVENTS

  task automatic accept_hit(logic [63:0] hit);
    flight_t entry;
    int m;
    m = int'(hit_material(hit));
    if (inflight.size() >= 128)
      fail("hit accepted with 128 hits in flight");
    entry.hit = hit;
    entry.accept_cycle = 32'(cycle);
    entry.expected_shift = shift_moving[m] ? shift_after[m] : shift_copy[m];
    entry.expected = expected_for(hit, entry.expected_shift);
    entry.alternate_shift = shift_before[m];
    entry.has_alternate = shift_moving[m];
    inflight.push_back(entry);
    need_tiles(hit, 1);
    accepted_count++;
  endtask

  task automatic take_result(logic [79:0] data);
    flight_t entry;
    if (inflight.size() == 0) begin
      fail($sformatf("result %h with no hit in flight", data));
      return;
    end
    entry = inflight.pop_front();
    if (data !== entry.expected && entry.has_alternate) begin
      if (data === expected_for(entry.hit, entry.alternate_shift))
        entry.expected = data;
      else if (data === expected_for(entry.hit, {entry.alternate_shift[7:4], entry.expected_shift[3:0]})
               || data === expected_for(entry.hit, {entry.expected_shift[7:4], entry.alternate_shift[3:0]}))
        fail($sformatf("result %0d decoded with the layer-1 shift of one SHIFT value and the layer-2 shift of the other, %h and %h",
                       result_count, entry.expected_shift, entry.alternate_shift));
    end
    if (data !== entry.expected)
      fail($sformatf("result %0d wrong: got %h, expected %h (hit %h accepted at cycle %0d)",
                     result_count, data, entry.expected, entry.hit, entry.accept_cycle));
    need_tiles(entry.hit, -1);
    last_latency = int'(cycle) - int'(entry.accept_cycle);
    last_result_cycle = cycle;
    result_count++;
    if (record_results) begin
      result_cycles.push_back(cycle);
    end
  endtask

  task automatic take_request(logic [47:0] address);
    fill_job_t job;
    request_count++;
    request_log.push_back(address);
    if (requests_by_tile.exists(address))
      requests_by_tile[address] = requests_by_tile[address] + 1;
    else
      requests_by_tile[address] = 1;
    if (!tile_need.exists(address))
      fail($sformatf("request %h is no tile of any hit in flight", address));
    if (requested.exists(address))
      fail($sformatf("second request for tile %h while the first is outstanding", address));
    else if (answered.exists(address) && cycle - answered[address] <= 4)
      fail($sformatf("tile %h requested again %0d cycles after its last beat", address, cycle - answered[address]));
    if (rst_core_n === 1'b1) begin
      requested[address] = 1;
      job.address = address;
      job.due = 32'(cycle) + 32'(fill_latency);
      if (fill_latency_spread > 0)
        job.due = job.due + 32'(random_below(RNG_FILL, fill_latency_spread + 1));
      if (fill_spacing > 0 && fill_jobs.size() > 0 && job.due < fill_jobs[$].due + 32'(fill_spacing))
        job.due = fill_jobs[$].due + 32'(fill_spacing);
      fill_jobs.push_back(job);
    end
  endtask

  task automatic beat_taken();
    beat_count++;
    if (record_results)
      beat_times.push_back($realtime);
    if (spurious_in_port) begin
      spurious_in_port = 0;
      return;
    end
    fill_beat_index++;
    if (fill_beat_index == 4) begin
      answered[fill_jobs[0].address] = cycle;
      requested.delete(fill_jobs[0].address);
      void'(fill_jobs.pop_front());
      fill_beat_index = 0;
    end
  endtask

  // The core clears its registers on edge 3 of the reset, and drops what is in flight.
  task automatic core_reset_acts();
    inflight.delete();
    tile_need.delete();
    requested.delete();
    fill_jobs.delete();
    fill_beat_index = 0;
    spurious_in_port = 0;
    for (int m = 0; m < 4; m++)
      shift_copy[m] = '0;
    for (int i = 0; i < 8; i++)
      base_copy[i] = '0;
    answered.delete();
    ctrl_enable = 0;
    host_enable = enable_write_open;
    requests_at_reset = request_count;
    core_in_reset = 1;
    core_reset_time = $realtime;
  endtask

  // TRAFFIC GENERATOR

  function automatic logic [63:0] traffic_hit();
    int m;
    int fu;
    int fv;
    int cu;
    int cv;
    do
      m = random_below(RNG_HIT, 4);
    while (!traffic_materials[m]);
    if (traffic_cached) begin
      fu = random_below(RNG_HIT, 15);
      fv = random_below(RNG_HIT, 15);
      cu = random_below(RNG_HIT, 15);
      cv = random_below(RNG_HIT, 15);
    end else if (chance(RNG_HIT, traffic_hot_percent)) begin
      fu = 32 * m + random_below(RNG_HIT, 10);
      fv = 16 + random_below(RNG_HIT, 10);
      cu = 16 * m + random_below(RNG_HIT, 8);
      cv = 4 + random_below(RNG_HIT, 8);
    end else begin
      fu = random_below(RNG_HIT, 2048);
      fv = random_below(RNG_HIT, 64);
      cu = random_below(RNG_HIT, 512);
      cv = random_below(RNG_HIT, 32);
    end
    next_tag = next_tag + 14'd1;
    return make_hit(next_tag, 2'(m), coordinate(fu, random_below(RNG_HIT, 4)), coordinate(fv, random_below(RNG_HIT, 4)),
                    11'(coordinate(cu, random_below(RNG_HIT, 4))), 11'(coordinate(cv, random_below(RNG_HIT, 4))));
  endfunction

  // CORE SIDE

  bit res_waiting = 0;
  logic [79:0] res_held = '0;
  bit req_waiting = 0;
  logic [47:0] req_held = '0;

  always @(posedge clk_core) begin : core_side
    bit closed;
    bit hit_taken;
    bit res_taken;
    bit req_taken;
    bit fill_taken;

    cycle = cycle + 1;

    // Reset edges
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 4)
        core_judged = 1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      if (core_high_edges == 3)
        core_in_reset = 0;
    end

    // Port checks
    if (core_judged) begin
      if ($isunknown({hit_ready, res_valid, req_valid, fill_ready}))
        fail($sformatf("unknown control output: hit_ready %b res_valid %b req_valid %b fill_ready %b",
                       hit_ready, res_valid, req_valid, fill_ready));
      closed = (rst_core_n !== 1'b1 && core_low_edges >= 4) || (rst_core_n === 1'b1 && core_high_edges <= 3);
      if (closed && (hit_ready === 1'b1 || res_valid === 1'b1 || req_valid === 1'b1 || fill_ready === 1'b1))
        fail($sformatf("core port open in reset (entry edge %0d, exit edge %0d): hit_ready %b res_valid %b req_valid %b fill_ready %b",
                       core_low_edges, core_high_edges, hit_ready, res_valid, req_valid, fill_ready));
      if (rst_core_n === 1'b1 && core_high_edges == 4 && fill_ready !== 1'b1)
        fail("fill_ready not high just after exit edge 3 of the core reset");
      if (hit_ready === 1'b1 && !host_enable)
        fail("hit_ready high while CTRL.enable is 0");
      if (!(rst_core_n !== 1'b1 && core_low_edges >= 4)) begin
        if (res_waiting && (res_valid !== 1'b1 || res_data !== res_held))
          fail($sformatf("result dropped or changed before its transfer: %h to %b/%h", res_held, res_valid, res_data));
        if (req_waiting && (req_valid !== 1'b1 || req_data !== req_held))
          fail($sformatf("request dropped or changed before its transfer: %h to %b/%h", req_held, req_valid, req_data));
      end
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("unknown res_data while res_valid");
      if (req_valid === 1'b1 && $isunknown(req_data))
        fail("unknown req_data while req_valid");
    end

    // Transfers
    hit_taken = core_judged && hit_valid === 1'b1 && hit_ready === 1'b1;
    res_taken = core_judged && res_valid === 1'b1 && res_ready === 1'b1;
    req_taken = core_judged && req_valid === 1'b1 && req_ready === 1'b1;
    fill_taken = core_judged && fill_valid === 1'b1 && fill_ready === 1'b1;
    if (hit_taken)
      accept_hit(hit_data);
    if (res_taken)
      take_result(res_data);
    if (req_taken)
      take_request(req_data);
    if (fill_taken)
      beat_taken();
    res_waiting = res_valid === 1'b1 && !res_taken;
    res_held = res_data;
    req_waiting = req_valid === 1'b1 && !req_taken;
    req_held = req_data;

    if (rst_core_n !== 1'b1 && core_low_edges == 3)
      core_reset_acts();

    // Hit source
    if (traffic_on && hit_queue.size() < 2 && hit_queue.size() + inflight.size() < traffic_depth)
      hit_queue.push_back(traffic_hit());
    if (!paired_flow && (hit_valid !== 1'b1 || hit_taken)) begin
      if (hit_queue.size() > 0 && !chance(RNG_HIT, hit_gap_percent)) begin
        hit_valid <= 1'b1;
        hit_data <= hit_queue.pop_front();
      end else begin
        hit_valid <= 1'b0;
      end
    end

    // Result and request sinks
    if (sinks_wait) begin
      if (!paired_flow)
        res_ready <= !res_hold && res_valid === 1'b1 && !res_taken && chance(RNG_RES, res_ready_percent);
      req_ready <= req_valid === 1'b1 && !req_taken && chance(RNG_REQ, req_ready_percent);
    end else begin
      if (!paired_flow)
        res_ready <= !res_hold && chance(RNG_RES, res_ready_percent);
      req_ready <= chance(RNG_REQ, req_ready_percent);
    end

    // Fill source, reset with the core
    if (rst_core_n !== 1'b1) begin
      fill_jobs.delete();
      fill_beat_index = 0;
      spurious_in_port = 0;
      fill_valid <= 1'b0;
    end else if (fill_valid !== 1'b1 || fill_taken) begin
      if (spurious_beat && fill_jobs.size() == 0) begin
        spurious_beat = 0;
        spurious_in_port = 1;
        fill_valid <= 1'b1;
        fill_data <= {8{random_word(RNG_FILL)}};
      end else if (fill_jobs.size() > 0 && !fill_pause && cycle + 1 >= longint'(fill_jobs[0].due)
                   && !chance(RNG_FILL, fill_gap_percent)) begin
        fill_valid <= 1'b1;
        fill_data <= fill_beat(fill_jobs[0].address, fill_beat_index, texture_version);
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // PAIRED HITS AND RESULTS

  // Outputs are registered, so at the falling edge they show what the next rising edge samples. A result is
  // taken only where a hit is accepted at the same edge, which keeps the hits in flight at paired_count.
  always @(negedge clk_core) begin : paired_side
    bit pair;
    if (paired_flow) begin
      if (inflight.size() != paired_count)
        fail($sformatf("%0d hits in flight while results and hits are paired, expected %0d", inflight.size(), paired_count));
      pair = rst_core_n === 1'b1 && hit_ready === 1'b1 && res_valid === 1'b1 && hit_queue.size() > 0;
      res_ready <= pair;
      hit_valid <= pair;
      if (pair)
        hit_data <= hit_queue.pop_front();
    end
  end

  // REGISTER SIDE

  bit ack_before = 0;
  bit req_before = 0;
  logic [31:0] rdata_before = '0;
  bit rdata_known = 0;
  logic [31:0] rdata_last = '0;

  always @(posedge clk_reg) begin : reg_side
    bit closed;

    if (rst_reg_n !== 1'b1) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges == 4)
        reg_judged = 1;
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
    end

    if (reg_judged) begin
      if ($isunknown(reg_ack))
        fail("unknown reg_ack");
      closed = (rst_reg_n !== 1'b1 && reg_low_edges >= 4) || (rst_reg_n === 1'b1 && reg_high_edges <= 3);
      if (closed && reg_ack === 1'b1)
        fail($sformatf("reg_ack high in the register-port reset (entry edge %0d, exit edge %0d)", reg_low_edges, reg_high_edges));
      if (reg_ack === 1'b1 && !ack_before && !req_before)
        fail("reg_ack raised while reg_req was low");
      if (reg_ack === 1'b0 && ack_before && req_before)
        fail("reg_ack dropped while reg_req was high");
      if (reg_ack === 1'b1 && reg_we === 1'b0 && $isunknown(reg_rdata))
        fail("unknown reg_rdata while reg_ack is high");
      if (reg_ack === 1'b1 && ack_before && reg_we === 1'b0 && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
      if (reg_ack === 1'b1 && !ack_before && core_in_reset && $realtime - core_reset_time > 4.0 * reg_period_ns)
        fail("reg_ack raised while the core is in reset");

      if (reg_ack === 1'b1 && !ack_before)
        ack_rises++;

      // Read data of the last acknowledged read
      if (reg_ack === 1'b1 && !ack_before && reg_we === 1'b0) begin
        rdata_last = reg_rdata;
        rdata_known = 1;
      end else if (rdata_known && reg_rdata !== rdata_last) begin
        fail($sformatf("reg_rdata changed from %h to %h without a read acknowledge", rdata_last, reg_rdata));
        rdata_last = reg_rdata;
      end
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req === 1'b1;
    rdata_before = reg_rdata;
  end

  // REGISTER HOST

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    host_abort = 0;
    if (host_early && rst_reg_n !== 1'b1) begin
      wait (rst_reg_n === 1'b1);
    end else begin
      while (rst_reg_n !== 1'b1)
        @(posedge clk_reg);
      @(posedge clk_reg);
    end
    if (host_abort || rst_reg_n !== 1'b1)
      return;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (host_abort)
        return;
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for access to %h", address));
        return;
      end
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (host_abort)
        return;
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("reg_ack stuck high after access to %h", address));
        return;
      end
    end
    done = 1;
  endtask

  function automatic bit block_idle();
    return !ctrl_enable && inflight.size() == 0;
  endfunction

  bit idle_at_write = 0;

  task automatic write_begins(logic [11:0] address, logic [31:0] data);
    int m;
    idle_at_write = block_idle();
    if (address == CTRL && data[0]) begin
      host_enable = 1;
      enable_write_open = 1;
    end
    if (address >= SHIFT0 && address < SHIFT0 + 4) begin
      m = int'(address) - int'(SHIFT0);
      shift_before[m] = shift_copy[m];
      shift_after[m] = data[7:0];
      shift_moving[m] = 1;
      for (int i = 0; i < inflight.size(); i++)
        if (int'(hit_material(inflight[i].hit)) == m && !inflight[i].has_alternate) begin
          inflight[i].alternate_shift = data[7:0];
          inflight[i].has_alternate = 1'b1;
        end
    end
  endtask

  task automatic write_ends(logic [11:0] address, logic [31:0] data);
    int m;
    int index;
    if (address < 12'h200) begin
      staging_copy[32 * int'(address[2:0]) +: 32] = data;
      if (address[2:0] == 3'd7)
        store_copy[int'(address[8:3])] = staging_copy;
    end else if (address == CTRL) begin
      enable_write_open = 0;
      ctrl_enable = data[0];
      if (!data[0])
        fork
          begin
            repeat (3) @(posedge clk_core);
            if (!ctrl_enable)
              host_enable = 0;
          end
        join_none
    end else if (address >= SHIFT0 && address < SHIFT0 + 4) begin
      m = int'(address) - int'(SHIFT0);
      shift_copy[m] = data[7:0];
      fork
        begin
          repeat (3) @(posedge clk_core);
          shift_moving[m] = 0;
        end
      join_none
    end else if (address >= BASE0 && address < BASE0 + 16) begin
      index = (int'(address) - int'(BASE0)) / 2;
      if (idle_at_write && address[0] == 1'b0)
        base_copy[index][31:0] = data;
      else if (idle_at_write)
        base_copy[index][47:32] = data[15:0];
    end
  endtask

  // One process performs every access, so the tests queue commands and wait for their turn.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } command_t;

  command_t host_commands [$];
  int host_issued = 0;
  int host_completed = 0;
  logic [31:0] host_read_data = '0;
  bit host_done = 0;

  initial begin : register_host
    command_t command;
    forever begin
      while (host_commands.size() == 0)
        @(posedge clk_reg);
      command = host_commands.pop_front();
      if (command.write)
        write_begins(command.address, command.data);
      reg_access(command.write, command.address, command.data, host_read_data, host_done);
      if (command.write && host_done)
        write_ends(command.address, command.data);
      host_completed++;
    end
  end

  // TEST STEPS

  // The steps live in a class so that the simulator keeps one copy of each.
  class test_steps;

    task host_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit done);
      int ticket;
      host_commands.push_back({write, address, data});
      host_issued++;
      ticket = host_issued;
      while (host_completed < ticket)
        @(posedge clk_reg);
      read_data = host_read_data;
      done = host_done;
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit done;
      host_access(1'b1, address, data, unused, done);
      if (!done)
        fail($sformatf("register write to %h did not complete", address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit done;
      host_access(1'b0, address, '0, data, done);
      if (!done)
        fail($sformatf("register read of %h did not complete", address));
    endtask

    task expect_read(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %h read %h, expected %h", what, address, data, expected));
    endtask

    task read_config();
      logic [31:0] data;
      reg_read(CONFIG, data);
      if (!macs_printed) begin
        macs = int'(data[7:0]);
        $display("FIGURE macs %0d", macs);
        macs_printed = 1;
      end else if (int'(data[7:0]) != macs || data[31:8] != 0) begin
        fail($sformatf("CONFIG read %h, expected %h", data, macs));
      end
    endtask

    // CONFIGURATION

    localparam int WEIGHTS_RANDOM = 0;
    localparam int WEIGHTS_ALTERNATING = 1;

    task load_word(int word, logic [255:0] value);
      for (int s = 0; s < 8; s++)
        reg_write(12'(8 * word + s), value[32*s +: 32]);
    endtask

    function logic [7:0] weight_value(int style, int parity);
      logic [7:0] magnitude;
      if (style == WEIGHTS_RANDOM)
        return 8'(random_word(RNG_MAIN));
      magnitude = 8'(32 + random_below(RNG_MAIN, 96));
      return (parity != 0) ? -magnitude : magnitude;
    endfunction

    // Polarity alternates along both indices of W1[j][i] and W2[k][j]
    function logic [7:0] weight_byte(int style, int c, int n);
      int parity;
      if (c < 8)
        parity = (n % 16 + 2 * c + n / 16) % 2;
      else
        parity = (n % 8 + 4 * (c - 8) + n / 8 + 1) % 2;
      return weight_value(style, parity);
    endfunction

    task load_material(int m, int style);
      logic [255:0] word;
      for (int c = 0; c < 12; c++) begin
        for (int n = 0; n < 32; n++)
          word[8*n +: 8] = weight_byte(style, c, n);
        load_word(16 * m + c, word);
      end
    endtask

    task write_shift(int m, logic [7:0] value);
      reg_write(SHIFT0 + 12'(m), {24'b0, value});
    endtask

    task write_base(int m, int g, logic [47:0] base);
      reg_write(BASE0 + 12'(4 * m + 2 * g), base[31:0]);
      reg_write(BASE0 + 12'(4 * m + 2 * g + 1), {16'b0, base[47:32]});
    endtask

    // Bases keep every material and grid in its own address range, so a tile address names one line.
    function logic [47:0] pick_base(int m, int g, bit aligned);
      logic [47:0] base;
      base = 48'h0001_0000_0000 + 48'(m) * 48'h0000_1000_0000 + 48'(g) * 48'h0000_0800_0000;
      if (!aligned)
        base = base + 48'(8 * m + 40 * g + 3);
      if (!aligned && m == 3 && g == 0)
        base = 48'hFFFF_FF00_002B;               // fine tiles wrap at 2^48
      return base;
    endfunction

    task program_materials(logic [3:0] materials);
      for (int m = 0; m < 4; m++)
        if (materials[m]) begin
          write_shift(m, shift_plan[m]);
          write_base(m, 0, base_plan[2*m]);
          write_base(m, 1, base_plan[2*m + 1]);
        end
    endtask

    task setup(int style, bit aligned);
      read_config();
      for (int m = 0; m < 4; m++)
        load_material(m, style);
      for (int m = 0; m < 4; m++) begin
        shift_plan[m] = {4'(6 + random_below(RNG_MAIN, 3)), 4'(7 + random_below(RNG_MAIN, 3))};
        base_plan[2*m] = pick_base(m, 0, aligned);
        base_plan[2*m + 1] = pick_base(m, 1, aligned);
      end
      program_materials(4'b1111);
      reg_write(CTRL, 32'h1);
    endtask

    // WAITS

    task wait_core(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_drained(int limit);
      int waited;
      waited = 0;
      while (hit_queue.size() > 0 || hit_valid === 1'b1 || inflight.size() > 0 || fill_jobs.size() > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("traffic did not drain: %0d queued, %0d in flight, %0d fills", hit_queue.size(),
                         inflight.size(), fill_jobs.size()));
          return;
        end
      end
    endtask

    task wait_core_ready();
      while (!(rst_core_n === 1'b1 && core_high_edges >= 4))
        @(posedge clk_core);
    endtask

    // HITS

    function logic [63:0] new_hit(int m, int fine_u, int fine_v, int coarse_u, int coarse_v);
      next_tag = next_tag + 14'd1;
      return make_hit(next_tag, 2'(m),
                      coordinate(fine_u & 2047, random_below(RNG_MAIN, 4)), coordinate(fine_v & 2047, random_below(RNG_MAIN, 4)),
                      11'(coordinate(coarse_u & 511, random_below(RNG_MAIN, 4))),
                      11'(coordinate(coarse_v & 511, random_below(RNG_MAIN, 4))));
    endfunction

    task send(logic [63:0] hit);
      hit_queue.push_back(hit);
    endtask

    // Fine tile address of material m
    function logic [47:0] fine_tile(int m, int tile_u, int tile_v);
      return tile_address(base_copy[2*m], FINE, 11'(4 * tile_u), 11'(4 * tile_v));
    endfunction

    // RESETS

    // Shortest core reset in clk_core edges seen low: 8 core cycles, and 3 clk_reg cycles for the register side
    // to finish copying its read data before the core can perform the access again.
    function int core_reset_minimum();
      int edges;
      edges = int'($ceil(3.0 * reg_period_ns / period_ns - 1.0e-6));
      return edges > 8 ? edges : 8;
    endfunction

    // The reset falls and rises at a phase of its clock's cycle, never on an edge.
    task pulse_core_reset(int edges, real fall_phase, real rise_phase);
      @(posedge clk_core);
      #(fall_phase * period_ns);
      rst_core_n = 1'b0;
      repeat (edges) @(posedge clk_core);
      #(rise_phase * period_ns);
      rst_core_n = 1'b1;
    endtask

    // The host is in the register-port domain, so it drops its request with the reset.
    task pulse_reg_reset(int edges, real fall_phase, real rise_phase);
      @(posedge clk_reg);
      #(fall_phase * reg_period_ns);
      rst_reg_n = 1'b0;
      host_abort = 1;
      reg_req = 1'b0;
      repeat (edges) @(posedge clk_reg);
      #(rise_phase * reg_period_ns);
      rst_reg_n = 1'b1;
    endtask

    // Registers a core reset clears, read back after it
    task expect_core_cleared(int m);
      expect_read(CTRL, 32'h0, "CTRL after core reset");
      expect_read(ERROR, 32'h0, "ERROR after core reset");
      expect_read(BASE0 + 12'(4 * m), 32'h0, "BASE_LO after core reset");
    endtask

    task read_word(int word, output logic [255:0] value);
      logic [31:0] data;
      for (int s = 0; s < 8; s++) begin
        reg_read(12'(8 * word + s), data);
        value[32*s +: 32] = data;
      end
    endtask

    task expect_word(int word, string what);
      logic [255:0] value;
      read_word(word, value);
      if (value !== store_copy[word])
        fail($sformatf("%s: weight word %0d read %h, expected %h", what, word, value, store_copy[word]));
    endtask

    // ALLHIT

    task run_allhit();
      int requests_before;
      setup(WEIGHTS_RANDOM, 1);

      // Warm up
      for (int m = 0; m < 2; m++)
        for (int t = 0; t < 16; t++)
          send(new_hit(m, 4 * (t % 4) + 1, 4 * (t / 4) + 1, 4 * (t % 4) + 1, 4 * (t / 4) + 1));
      wait_drained(20000);

      // Sustained stream
      requests_before = request_count;
      record_results = 1;
      for (int n = 0; n < 120; n++)
        send(new_hit(random_below(RNG_MAIN, 2), random_below(RNG_MAIN, 15), random_below(RNG_MAIN, 15),
                     random_below(RNG_MAIN, 15), random_below(RNG_MAIN, 15)));
      wait_drained(20000);
      record_results = 0;
      if (request_count != requests_before)
        fail($sformatf("all-hit stream sent %0d requests", request_count - requests_before));

      // The mean runs from the first result to the last, so hits decoded out of order bias nothing.
      if (result_cycles.size() == 120)
        $display("FIGURE hit_interval_cycles %0.2f", real'(result_cycles[119] - result_cycles[0]) / 119.0);
    endtask

    // ALLMISS

    task run_allmiss();
      int requests_before;
      setup(WEIGHTS_RANDOM, 1);
      fill_latency = 40;
      requests_before = request_count;
      record_results = 1;

      // Every tap misses: iu[1:0] = iv[1:0] = 3 on fresh tiles of both grids
      for (int n = 0; n < 48; n++)
        send(new_hit(n % 4, 8 * n + 3, 8 * n + 3, 8 * n + 3, 8 * n + 3));
      wait_drained(40000);
      record_results = 0;
      if (request_count - requests_before != 8 * 48)
        fail($sformatf("all-miss stream sent %0d requests, expected %0d", request_count - requests_before, 8 * 48));
      if (result_cycles.size() == 48)
        $display("FIGURE miss_interval_cycles %0.2f", real'(result_cycles[47] - result_cycles[0]) / 47.0);
    endtask

    // LATENCY

    task run_latency();
      int requests_before;
      int longest;
      int m;
      setup(WEIGHTS_RANDOM, 1);
      for (m = 0; m < 4; m++)
        send(new_hit(m, 5, 5, 5, 5));
      wait_drained(20000);
      wait_core(20);

      // Lone hits on the cached tiles
      requests_before = request_count;
      longest = 0;
      for (int n = 0; n < 12; n++) begin
        send(new_hit(n % 4, 4 + random_below(RNG_MAIN, 3), 4 + random_below(RNG_MAIN, 3),
                     4 + random_below(RNG_MAIN, 3), 4 + random_below(RNG_MAIN, 3)));
        wait_drained(2000);
        if (last_latency > longest)
          longest = last_latency;
        wait_core(16 + random_below(RNG_MAIN, 12));
      end
      if (request_count != requests_before)
        fail($sformatf("lone hits on cached tiles sent %0d requests", request_count - requests_before));
      $display("FIGURE hit_latency_cycles %0d", longest);
    endtask

    // VIRUS

    task run_virus();
      int requests_before;
      int beats;
      int hits = 240;
      setup(WEIGHTS_ALTERNATING, 1);
      for (int m = 0; m < 4; m++)
        write_shift(m, 8'h87);
      fill_latency = 4;
      requests_before = request_count;
      record_results = 1;

      // Three fresh tiles a hit: two fine (iu[1:0] = 3), one coarse
      for (int n = 0; n < hits; n++)
        send(new_hit(n % 4, 8 * (n % 256) + 3, 4 * n + random_below(RNG_MAIN, 3),
                     4 * (n % 128) + random_below(RNG_MAIN, 3), 4 * (n / 128 + 8) + random_below(RNG_MAIN, 3)));
      wait_drained(40000);
      record_results = 0;
      if (request_count - requests_before != 3 * hits)
        fail($sformatf("virus stream sent %0d requests, expected %0d", request_count - requests_before, 3 * hits));

      // Results leave in bursts behind a slow head, so the window is taken from the fill beats.
      beats = beat_times.size();
      if (beats == 12 * hits) begin
        $display("FIGURE virus_start_ns %0.3f", beat_times[120]);
        $display("FIGURE virus_end_ns %0.3f", beat_times[beats - 120]);
        $display("virus: %0d fill beats in %0.1f ns", beats - 240, beat_times[beats - 120] - beat_times[120]);
      end
    endtask

    // MIXED

    task run_mixed();
      logic [31:0] status;
      setup(WEIGHTS_RANDOM, 0);
      write_shift(3, 8'hF0);                     // layer 1 saturates, layer 2 shifts by 15
      write_shift(2, 8'h08);
      hit_gap_percent = 25;
      res_ready_percent = 70;
      req_ready_percent = 70;
      fill_gap_percent = 15;
      fill_latency = 2;
      fill_latency_spread = 58;
      traffic_materials = 4'b1111;
      traffic_hot_percent = 70;
      traffic_on = 1;
      while (accepted_count < 700) begin
        sinks_wait = accepted_count > 350;
        wait_core(150 + random_below(RNG_MAIN, 250));
        res_hold = 1;
        wait_core(100 + random_below(RNG_MAIN, 200));
        res_hold = 0;
      end
      traffic_on = 0;
      wait_drained(40000);
      sinks_wait = 0;
      reg_read(STATUS, status);
      if (status != 0)
        fail($sformatf("STATUS %h after the traffic drained", status));
      wait_sweep();
    endtask

    // Slots and request entries advance one a hit, so 384 hits that miss one tile pair every slot
    // with every entry of one residue modulo 8. A hit with no miss after each round moves the
    // residue, and eight rounds pair every slot with every entry in both grids. Each hit waits
    // for its one entry alone while the entry before it completes.
    function logic [63:0] sweep_hit(int grid, int fresh);
      int u;
      int v;
      int row;
      // Rows with v % 4 = 0 are skipped, so no fresh tile falls in set 0 with the cached ones.
      if (grid == FINE) begin
        row = fresh / 512;
        u = fresh % 512;
        v = 265 + row + row / 3;
        return new_hit(1, 4 * u + random_below(RNG_MAIN, 3), 4 * v + random_below(RNG_MAIN, 3), 1, 257);
      end
      row = fresh / 128;
      u = fresh % 128;
      v = 69 + row + row / 3;
      return new_hit(1, 1, 1025, 4 * u + random_below(RNG_MAIN, 3), 4 * v + random_below(RNG_MAIN, 3));
    endfunction

    task wait_sweep();
      int requests_before;
      int fresh [2];
      hit_gap_percent = 0;
      res_ready_percent = 100;
      req_ready_percent = 100;
      fill_gap_percent = 0;
      fill_latency = 40;
      fill_latency_spread = 0;

      // Cached tiles in set 0 of each grid: fine (0,256) and coarse (0,64)
      send(new_hit(1, 1, 1025, 1, 257));
      wait_drained(5000);
      requests_before = request_count;
      fresh = '{0, 0};
      for (int round = 0; round < 8; round++) begin
        for (int grid = 0; grid < 2; grid++)
          for (int n = 0; n < 384; n++) begin
            send(sweep_hit(grid, fresh[grid]));
            fresh[grid]++;
            wait_core(14);
          end
        send(new_hit(1, 1, 1025, 1, 257));
        wait_core(14);
      end
      wait_drained(5000);
      if (request_count - requests_before != 2 * 8 * 384)
        fail($sformatf("slot and entry sweep sent %0d requests, expected %0d", request_count - requests_before, 2 * 8 * 384));
    endtask

    // REGPORT

    task run_regport();
      logic [31:0] data;
      logic [63:0] replay [$];
      int accepted;

      // Reset values
      read_config();
      expect_read(CTRL, 0, "reset value");
      expect_read(STATUS, 0, "reset value");
      expect_read(ERROR, 0, "reset value");
      for (int m = 0; m < 4; m++)
        expect_read(SHIFT0 + 12'(m), 0, "reset value");
      for (int i = 0; i < 16; i++)
        expect_read(BASE0 + 12'(i), 0, "reset value");
      expect_read(12'h200, 0, "unused address");
      expect_read(12'h7FF, 0, "unused address");
      expect_read(12'h808, 0, "unused address");
      expect_read(12'h80F, 0, "unused address");
      expect_read(12'h820, 0, "unused address");
      expect_read(12'hFFF, 0, "unused address");

      // Read-back and unused bits
      reg_write(SHIFT0 + 12'd2, 32'hFFFF_FFFF);
      expect_read(SHIFT0 + 12'd2, 32'h0000_00FF, "SHIFT unused bits");
      reg_write(BASE0 + 12'd7, 32'hFFFF_FFFF);
      expect_read(BASE0 + 12'd7, 32'h0000_FFFF, "BASE_HI unused bits");
      reg_write(BASE0 + 12'd6, 32'hA5C3_0F96);
      expect_read(BASE0 + 12'd6, 32'hA5C3_0F96, "BASE_LO read-back");
      reg_write(12'h808, 32'hFFFF_FFFF);
      expect_read(12'h808, 0, "write to an unused address");
      reg_write(STATUS, 32'hFFFF_FFFF);
      expect_read(STATUS, 0, "write to STATUS");
      reg_write(CONFIG, 32'h0);
      read_config();
      reg_write(CTRL, 32'hFFFF_FFFF);
      expect_read(CTRL, 32'h1, "CTRL with invalidate while idle");
      expect_read(ERROR, 0, "invalidate while idle");
      reg_write(CTRL, 32'h0);
      expect_read(CTRL, 32'h0, "CTRL cleared");

      // Configuration and exact traffic
      for (int m = 0; m < 4; m++)
        load_material(m, WEIGHTS_RANDOM);
      for (int m = 0; m < 4; m++) begin
        shift_plan[m] = {4'(6 + m % 3), 4'(7 + m % 2)};
        base_plan[2*m] = pick_base(m, 0, 0);
        base_plan[2*m + 1] = pick_base(m, 1, 0);
      end
      program_materials(4'b1111);
      for (int i = 0; i < 8; i++)
        expect_read(BASE0 + 12'(2 * i), base_copy[i][31:0], "BASE_LO read-back");
      for (int m = 0; m < 4; m++)
        expect_read(SHIFT0 + 12'(m), {24'b0, shift_copy[m]}, "SHIFT read-back");
      reg_write(CTRL, 32'h1);
      expect_read(CTRL, 32'h1, "CTRL enable");
      for (int n = 0; n < 40; n++) begin
        replay.push_back(new_hit(n % 4, 40 + random_below(RNG_MAIN, 12), 40 + random_below(RNG_MAIN, 12),
                                 20 + random_below(RNG_MAIN, 8), 20 + random_below(RNG_MAIN, 8)));
        send(replay[n]);
      end
      wait_drained(20000);

      // Refused while enabled: invalidate and BASE
      reg_write(CTRL, 32'h3);
      expect_read(ERROR, 32'h2, "invalidate while enabled");
      expect_read(CTRL, 32'h1, "CTRL after a refused invalidate");
      reg_write(BASE0, 32'h1234_5678);
      expect_read(BASE0, base_copy[0][31:0], "BASE_LO after a refused write");
      reg_write(ERROR, 32'h1);
      expect_read(ERROR, 32'h2, "ERROR after writing 1 to the other bit");
      reg_write(ERROR, 32'h2);
      expect_read(ERROR, 32'h0, "ERROR after write-1-to-clear");

      // Refused while disabled with hits in flight; the hit port stays closed
      res_hold = 1;
      for (int n = 0; n < 10; n++)
        send(replay[n]);
      while (hit_queue.size() > 0 || hit_valid === 1'b1)
        wait_core(1);
      reg_write(CTRL, 32'h0);
      expect_read(STATUS, 32'd10, "STATUS with ten results held back");
      reg_write(BASE0 + 12'd3, 32'h0000_0042);
      expect_read(BASE0 + 12'd3, {16'b0, base_copy[1][47:32]}, "BASE_HI after a refused write");
      reg_write(CTRL, 32'h2);
      expect_read(ERROR, 32'h2, "BASE write and invalidate with hits in flight");
      for (int n = 0; n < 4; n++)
        send(replay[10 + n]);
      wait_core(200);
      if (inflight.size() != 10)
        fail($sformatf("%0d hits in flight while the hit port is disabled, expected 10", inflight.size()));
      res_hold = 0;
      while (inflight.size() > 0)
        wait_core(1);
      reg_write(ERROR, 32'h3);
      expect_read(ERROR, 32'h0, "ERROR cleared");
      reg_write(CTRL, 32'h1);
      wait_drained(20000);

      // Invalidate while enabled clears enable, which the write carries
      reg_write(CTRL, 32'h2);
      expect_read(CTRL, 32'h0, "CTRL after invalidate while enabled");
      expect_read(ERROR, 32'h2, "invalidate while enabled");
      reg_write(ERROR, 32'h2);

      // Spurious fill beat
      wait_core(20);
      spurious_beat = 1;
      wait_core(30);
      expect_read(ERROR, 32'h1, "fill beat with no request outstanding");
      reg_write(ERROR, 32'h0);
      expect_read(ERROR, 32'h1, "ERROR after writing 0");
      reg_write(ERROR, 32'h1);
      expect_read(ERROR, 32'h0, "ERROR after write-1-to-clear");
      reg_write(CTRL, 32'h1);
      for (int n = 0; n < 6; n++)
        send(new_hit(n % 4, 300 + 8 * n + 3, 300 + 3, 100 + 8 * n + 3, 100 + 3));
      wait_drained(20000);

      // Hits in flight limit and entries in use
      res_hold = 1;
      for (int n = 0; n < 140; n++)
        send(replay[n % 40]);
      wait_core(400);
      if (inflight.size() != 128)
        fail($sformatf("%0d hits in flight with results held back, expected 128", inflight.size()));
      expect_read(STATUS, 32'd128, "STATUS at 128 hits in flight");
      res_hold = 0;
      wait_drained(20000);
      fill_pause = 1;
      accepted = request_count;
      send(new_hit(1, 600 + 3, 600 + 3, 200 + 3, 200 + 3));
      send(new_hit(2, 640 + 3, 640 + 3, 240 + 3, 240 + 3));
      wait_core(100);
      if (request_count - accepted != 16)
        fail($sformatf("%0d requests for two all-miss hits, expected 16", request_count - accepted));
      expect_read(STATUS, {19'b0, 5'd16, 8'd2}, "STATUS with sixteen tiles outstanding");
      fill_pause = 0;
      wait_drained(20000);
      expect_read(STATUS, 32'h0, "STATUS when idle");

      // New bases, new texture and invalidate give fresh results
      reg_write(CTRL, 32'h0);
      wait_core(10);
      for (int m = 0; m < 2; m++)
        for (int g = 0; g < 2; g++) begin
          base_plan[2*m + g] = base_plan[2*m + g] + 48'h0000_0400_0000 + 48'(16 * m + 5);
          write_base(m, g, base_plan[2*m + g]);
        end
      expect_read(ERROR, 32'h0, "BASE writes while idle");
      texture_version++;
      reg_write(CTRL, 32'h3);
      expect_read(ERROR, 32'h0, "invalidate while idle");
      expect_read(CTRL, 32'h1, "CTRL after invalidate while idle");
      for (int n = 0; n < 40; n++)
        send(replay[n]);
      wait_drained(20000);
      reg_write(CTRL, 32'h0);
      texture_version++;
      reg_write(CTRL, 32'h3);
      for (int n = 0; n < 40; n++)
        send(replay[n]);
      wait_drained(20000);

      // Reload of material 0 under traffic of the others, and a SHIFT write
      traffic_materials = 4'b1110;
      traffic_hot_percent = 80;
      fill_latency_spread = 20;
      res_ready_percent = 80;
      traffic_on = 1;
      load_material(0, WEIGHTS_RANDOM);

      // SHIFT writes while the decoder holds hits of that material alone. Few hits are in
      // flight, so none spans two writes.
      traffic_depth = 3;
      for (int m = 1; m < 4; m++) begin
        traffic_materials = 4'(1 << m);
        wait_core(200);
        for (int k = 0; k < 12; k++) begin
          write_shift(m, shift_copy[m] ^ 8'h11);
          wait_core(100 + 7 * k);
        end
      end
      traffic_depth = 1000;
      reg_write(12'(8 * 5 + 3), 32'hDEAD_BEEF);
      reg_write(12'(8 * 5 + 7), staging_copy[255:224]);
      traffic_on = 0;
      wait_drained(20000);
      res_ready_percent = 100;
      for (int n = 0; n < 24; n++)
        send(new_hit(0, 40 + random_below(RNG_MAIN, 12), 40 + random_below(RNG_MAIN, 12),
                     20 + random_below(RNG_MAIN, 8), 20 + random_below(RNG_MAIN, 8)));
      wait_drained(20000);

      // Weight read-back
      expect_word(5, "partly rewritten word");
      expect_word(0, "weight read-back");
      expect_word(16 * 2 + 11, "weight read-back");
      expect_word(16 * 3 + 11, "weight read-back");

      // Disable under traffic: hits in flight finish
      traffic_materials = 4'b1111;
      traffic_on = 1;
      wait_core(300);
      reg_write(CTRL, 32'h0);
      wait_core(100);
      traffic_on = 0;
      while (inflight.size() > 0)
        wait_core(1);
      if (hit_valid === 1'b1 || hit_queue.size() > 0) begin
        hit_queue.delete();
        wait_core(5);
        reg_write(CTRL, 32'h1);
      end
      wait_drained(20000);
    endtask

    // INFLIGHT

    task wait_inflight(int count, int limit);
      int waited;
      waited = 0;
      while (inflight.size() != count || hit_queue.size() > 0 || hit_valid === 1'b1) begin
        wait_core(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d hits in flight, expected %0d", inflight.size(), count));
          return;
        end
      end
    endtask

    function logic [63:0] cached_hit();
      return new_hit(random_below(RNG_MAIN, 2), random_below(RNG_MAIN, 15), random_below(RNG_MAIN, 15),
                     random_below(RNG_MAIN, 15), random_below(RNG_MAIN, 15));
    endfunction

    // Each round holds the results until the hits are decoded, then pairs every result with a new hit: the held
    // results leave back to back, and then the new hits as they are decoded. STATUS is read back to back.
    task inflight_status(int count, int rounds);
      logic [31:0] data;
      logic [31:0] first_wrong;
      int reads;
      int wrong;
      bit reading;
      res_hold = 1;
      for (int n = 0; n < count; n++)
        send(cached_hit());
      wait_inflight(count, 2000);
      reads = 0;
      wrong = 0;
      first_wrong = '0;
      reading = 1;
      fork
        while (reading) begin
          reg_read(STATUS, data);
          reads++;
          if (data !== 32'(count)) begin
            if (wrong == 0)
              first_wrong = data;
            wrong++;
          end
        end
        begin
          for (int r = 0; r < rounds; r++) begin
            wait_core(16 * count + 100);
            paired_count = count;
            paired_flow = 1;
            for (int n = 0; n < 2 * count; n++)
              send(cached_hit());
            while (hit_queue.size() > 0)
              wait_core(1);
            wait_core(2);
            paired_flow = 0;
          end
          reading = 0;
        end
      join
      if (wrong > 0)
        fail($sformatf("STATUS read %h (first of %0d wrong reads of %0d) with %0d hits in flight", first_wrong, wrong,
                       reads, count));
      $display("inflight: %0d STATUS reads with %0d hits in flight, %0d results paired with hits", reads, count,
               2 * count * rounds);
      res_hold = 0;
      wait_drained(20000);
    endtask

    // Material 0, one fine and one coarse tile, fractions 0
    function logic [63:0] idle_probe();
      next_tag = next_tag + 14'd1;
      return make_hit(next_tag, 2'd0, coordinate(4 * 20 + 1, 0), coordinate(4 * 20 + 1, 0),
                      11'(coordinate(4 * 5 + 1, 0)), 11'(coordinate(4 * 5 + 1, 0)));
    endfunction

    // One hit in flight since enable was cleared, its result held. CTRL = 3 is written and the result released
    // delay cycles after reg_req rises. hit_ready rises one cycle after the edge at which the write took effect,
    // and the invalidate is carried out only if the result left at an earlier edge.
    task idle_point(int delay, ref int order_counts [4]);
      logic [47:0] tiles [8];
      logic [31:0] data;
      int distinct;
      int requests_before;
      longint ready_edge;
      longint effect_edge;
      longint result_edge;
      bit refused;
      int order;

      hit_tiles(idle_probe(), tiles);
      distinct = 0;
      for (int i = 0; i < 8; i++) begin
        bit seen;
        seen = 0;
        for (int j = 0; j < i; j++)
          if (tiles[j] == tiles[i])
            seen = 1;
        if (!seen)
          distinct++;
      end

      res_hold = 1;
      send(idle_probe());
      wait_inflight(1, 2000);
      reg_write(CTRL, 32'h0);
      while (fill_jobs.size() > 0)
        wait_core(1);
      wait_core(60);

      requests_before = request_count;
      ready_edge = 0;
      fork
        reg_write(CTRL, 32'h3);
        begin
          wait (reg_req === 1'b1);
          repeat (delay) @(posedge clk_core);
          @(negedge clk_core);
          res_hold = 0;
        end
        begin
          wait (reg_req === 1'b1);
          while (hit_ready !== 1'b1)
            @(negedge clk_core);
          ready_edge = cycle;
        end
      join
      while (inflight.size() > 0)
        wait_core(1);

      effect_edge = ready_edge - 1;
      result_edge = last_result_cycle;
      refused = result_edge >= effect_edge;
      order = result_edge < effect_edge - 1 ? 0 : result_edge == effect_edge - 1 ? 1 : result_edge == effect_edge ? 2 : 3;
      order_counts[order]++;
      reg_read(ERROR, data);
      if (data !== {30'b0, refused, 1'b0})
        fail($sformatf("ERROR %h after an invalidate at edge %0d with the last result at edge %0d, expected refused %0d",
                       data, effect_edge, result_edge, refused));
      expect_read(CTRL, 32'h1, "CTRL after an invalidate with enable");
      if (data[1])
        reg_write(ERROR, 32'h2);

      // The probe's tiles are fetched again only after an invalidate
      send(idle_probe());
      wait_drained(2000);
      if (request_count - requests_before != (refused ? 0 : distinct))
        fail($sformatf("%0d requests after an invalidate at edge %0d with the last result at edge %0d, expected %0d",
                       request_count - requests_before, effect_edge, result_edge, refused ? 0 : distinct));
    endtask

    task run_inflight();
      int order_counts [4];
      setup(WEIGHTS_RANDOM, 1);

      // Warm up
      for (int m = 0; m < 2; m++)
        for (int t = 0; t < 16; t++)
          send(new_hit(m, 4 * (t % 4) + 1, 4 * (t / 4) + 1, 4 * (t % 4) + 1, 4 * (t / 4) + 1));
      wait_drained(20000);

      // STATUS while results leave
      inflight_status(46, 3);
      inflight_status(10, 2);
      inflight_status(100, 2);

      // Idle check against the last result's transfer
      order_counts = '{0, 0, 0, 0};
      for (int pass = 0; pass < 2; pass++)
        for (int delay = 0; delay < 24; delay++)
          idle_point(delay, order_counts);
      $display("inflight: invalidates with the last result before the edge before %0d, at the edge before %0d, at the same edge %0d, after %0d",
               order_counts[0], order_counts[1], order_counts[2], order_counts[3]);
      if (order_counts[1] == 0 || order_counts[2] == 0)
        fail("the idle sweep never put the last result at the edge before the invalidate or at its edge");
    endtask

    // RESET_CORE

    task core_reset_recover(bit check_cleared, int m, logic [3:0] materials);
      wait_core_ready();
      if (check_cleared)
        expect_core_cleared(m);
      program_materials(materials);
      reg_write(CTRL, 32'h1);
    endtask

    task run_reset_core();
      logic [255:0] value;
      logic [31:0] data;
      int word;
      setup(WEIGHTS_RANDOM, 0);
      traffic_materials = 4'b0111;
      hit_gap_percent = 10;
      res_ready_percent = 80;
      req_ready_percent = 80;
      fill_latency = 2;
      fill_latency_spread = 30;
      traffic_on = 1;

      // Minimum-length reset in each cycle of a slice-7 commit, under traffic
      for (int k = 0; k < 16; k++) begin
        word = 16 * 3 + (k % 12);
        value = random_wide(RNG_MAIN);
        for (int s = 0; s < 7; s++)
          reg_write(12'(8 * word + s), value[32*s +: 32]);
        fork
          reg_write(12'(8 * word + 7), value[255:224]);
          begin
            @(posedge clk_reg);
            #(0.5 * reg_period_ns * k + 0.2);
            pulse_core_reset(core_reset_minimum(), 0.1 + 0.2 * (k % 5), 0.5);
          end
        join
        core_reset_recover(k % 4 == 0, k % 3, traffic_materials);
        if (k % 4 == 3)
          expect_word(word, "word committed across a core reset");
      end

      // Long reset with a register write waiting for the core
      fork
        pulse_core_reset(60, 0.3, 0.4);
        begin
          wait_core(12);
          reg_write(SHIFT0 + 12'd3, 32'h0000_0079);
        end
      join
      core_reset_recover(0, 0, traffic_materials);
      expect_read(SHIFT0 + 12'd3, 32'h79, "SHIFT written while the core was in reset");
      shift_plan[3] = 8'h79;

      // Access in the first cycle after the reset ends
      pulse_core_reset(core_reset_minimum(), 0.7, 0.9);
      reg_write(CTRL, 32'h0);
      program_materials(traffic_materials);
      reg_write(CTRL, 32'h1);
      wait_core(200);

      // Material 3 decodes with the words committed across resets
      traffic_on = 0;
      wait_drained(20000);
      traffic_materials = 4'b1000;
      program_materials(4'b1000);
      hit_gap_percent = 0;
      traffic_on = 1;
      wait_core(300);
      traffic_on = 0;
      wait_drained(20000);
      reg_read(STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS %h after the traffic drained", data));
    endtask

    // RESET_REG

    task reg_reset_access(int k, int kind, bit early = 0);
      logic [31:0] next_data;
      logic [31:0] next_read;
      logic [31:0] next_expected;
      logic [11:0] next_address;
      bit next_write;
      bit next_done;
      int acks_at_exit;
      logic [31:0] data;
      logic [31:0] old_shift;
      logic [255:0] old_word;
      logic [255:0] old_staging;
      logic [255:0] value;
      logic [255:0] readback;
      logic [11:0] address;
      int word;
      bit done;
      word = 16 * 3 + (k % 12);
      old_shift = {24'b0, shift_copy[3]};
      old_word = store_copy[word];
      value = random_wide(RNG_MAIN);
      if (kind == 1)
        for (int s = 0; s < 7; s++)
          reg_write(12'(8 * word + s), value[32*s +: 32]);
      old_staging = staging_copy;
      case (kind)
        0: address = SHIFT0 + 12'd3;
        1: address = 12'(8 * word + 7);
        2: address = 12'(8 * word + 3);
        default: address = STATUS;
      endcase
      case (kind)
        0: data = {24'b0, value[7:0]};
        1: data = value[255:224];
        2: data = value[127:96];
        default: data = '0;
      endcase

      // Next access: a write of SHIFT[1] or a read of BASE_LO[1][0]
      next_write = (k / 2 + kind) % 2 != 0;
      next_address = next_write ? SHIFT0 + 12'd1 : BASE0 + 12'd4;
      next_data = {24'b0, shift_copy[1] ^ 8'h11};
      next_expected = next_write ? next_data : base_copy[2][31:0];
      acks_at_exit = 0;

      fork
        host_access(kind != 3, address, data, readback[31:0], done);
        begin
          repeat (k / 2) @(posedge clk_reg);
          pulse_reg_reset(4, (k % 2 != 0) ? 0.65 : 0.15, 0.5);
        end
        if (early) begin
          wait (rst_reg_n === 1'b0);
          fork
            host_access(next_write, next_address, next_data, next_read, next_done);
            begin
              wait (rst_reg_n === 1'b1);
              acks_at_exit = ack_rises;
            end
          join
        end
      join

      // Stale acknowledges would show here as wrong read data
      if (early) begin
        if (!next_done)
          fail($sformatf("access to %h at the end of a register-port reset did not complete", next_address));
        else if (!next_write && next_read !== next_expected)
          fail($sformatf("read of %h at the end of a register-port reset returned %h, expected %h",
                         next_address, next_read, next_expected));
        if (ack_rises - acks_at_exit != 1)
          fail($sformatf("%0d acknowledges for the one access after a register-port reset", ack_rises - acks_at_exit));
        if (next_write) begin
          expect_read(next_address, next_expected, "SHIFT[1] written at the end of a register-port reset");
          shift_plan[1] = next_expected[7:0];
        end
      end else begin
        if (k % 2 != 0)
          repeat (2) @(posedge clk_reg);
        read_config();
      end
      case (kind)
        0: begin
          reg_read(SHIFT0 + 12'd3, readback[31:0]);
          if (readback[31:0] !== old_shift && readback[31:0] !== data)
            fail($sformatf("SHIFT[3] %h after an abandoned write of %h over %h", readback[31:0], data, old_shift));
          shift_copy[3] = readback[7:0];
          shift_plan[3] = readback[7:0];
        end
        1: begin
          read_word(word, readback);
          if (readback === value) begin
            staging_copy = value;
            store_copy[word] = value;
          end else if (readback !== old_word) begin
            fail($sformatf("weight word %0d %h after an abandoned commit, expected %h or %h", word, readback, old_word, value));
          end
        end
        2: begin
          staging_copy[127:96] = data;
          reg_write(12'(8 * word + 7), staging_copy[255:224]);
          read_word(word, readback);
          if (readback[127:96] === old_staging[127:96])
            staging_copy[127:96] = old_staging[127:96];
          store_copy[word] = staging_copy;
          if (readback !== staging_copy)
            fail($sformatf("weight word %0d %h after an abandoned slice-3 write", word, readback));
        end
        default: ;
      endcase
    endtask

    task run_reset_reg();
      logic [31:0] data;
      setup(WEIGHTS_RANDOM, 0);
      traffic_materials = 4'b0111;
      hit_gap_percent = 10;
      res_ready_percent = 80;
      req_ready_percent = 80;
      fill_latency = 2;
      fill_latency_spread = 30;
      traffic_on = 1;

      // Minimum-length reset in each cycle of a transfer
      for (int k = 0; k < 18; k++)
        reg_reset_access(k, k % 4);

      // The same, with the next access raised as the reset ends
      host_early = 1;
      for (int k = 0; k < 24; k++)
        for (int kind = 0; kind < 4; kind++)
          reg_reset_access(k, kind, 1);
      host_early = 0;

      // Reset with no access, then an access in the first cycle after it ends
      pulse_reg_reset(4, 0.4, 0.5);
      repeat (2) @(posedge clk_reg);
      read_config();
      pulse_reg_reset(4, 0.8, 0.2);
      expect_read(SHIFT0 + 12'd3, {24'b0, shift_copy[3]}, "SHIFT after a register-port reset");

      // Material 3 decodes with the words and shift written across resets
      traffic_on = 0;
      wait_drained(20000);
      traffic_materials = 4'b1000;
      hit_gap_percent = 0;
      traffic_on = 1;
      wait_core(300);
      traffic_on = 0;
      wait_drained(20000);
      reg_read(STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS %h after the traffic drained", data));
    endtask

    // RESET_BOTH

    task run_reset_both();
      logic [255:0] value;
      logic [255:0] old_word;
      logic [255:0] readback;
      logic [31:0] unused;
      logic [31:0] data;
      int word;
      bit done;
      setup(WEIGHTS_RANDOM, 0);
      traffic_materials = 4'b0111;
      hit_gap_percent = 10;
      res_ready_percent = 80;
      req_ready_percent = 80;
      fill_latency = 2;
      fill_latency_spread = 30;
      traffic_on = 1;

      // Together and overlapping, at the minimum lengths
      for (int k = 0; k < 6; k++) begin
        case (k)
          0: fork pulse_core_reset(core_reset_minimum(), 0.3, 0.5); pulse_reg_reset(4, 0.3, 0.5); join
          1: fork pulse_core_reset(core_reset_minimum(), 0.2, 0.5); begin #3.1; pulse_reg_reset(4, 0.5, 0.5); end join
          2: fork begin #5.3; pulse_core_reset(core_reset_minimum(), 0.6, 0.5); end pulse_reg_reset(4, 0.1, 0.5); join
          3: fork pulse_core_reset(40, 0.5, 0.5); begin #5.7; pulse_reg_reset(4, 0.4, 0.5); end join
          4: fork begin #7.9; pulse_core_reset(core_reset_minimum(), 0.4, 0.5); end pulse_reg_reset(10, 0.2, 0.5); join
          default: fork pulse_core_reset(core_reset_minimum(), 0.9, 0.1); pulse_reg_reset(4, 0.9, 0.1); join
        endcase
        core_reset_recover(k % 2 == 0, k % 4, traffic_materials);
        wait_core(100);
      end

      // Both resets in each cycle of a slice-7 commit
      for (int k = 0; k < 10; k++) begin
        word = 16 * 3 + k;
        old_word = store_copy[word];
        value = random_wide(RNG_MAIN);
        for (int s = 0; s < 7; s++)
          reg_write(12'(8 * word + s), value[32*s +: 32]);
        fork
          host_access(1'b1, 12'(8 * word + 7), value[255:224], unused, done);
          begin
            repeat (k / 2) @(posedge clk_reg);
            fork
              pulse_reg_reset(4, (k % 2 != 0) ? 0.55 : 0.05, 0.5);
              pulse_core_reset(core_reset_minimum(), 0.3, 0.5);
            join
          end
        join
        core_reset_recover(0, 0, traffic_materials);
        read_word(word, readback);
        if (readback === value) begin
          staging_copy = value;
          store_copy[word] = value;
        end else if (readback !== old_word) begin
          fail($sformatf("weight word %0d %h after both resets, expected %h or %h", word, readback, old_word, value));
        end
      end

      // Material 3 decodes with what was read back
      traffic_on = 0;
      wait_drained(20000);
      traffic_materials = 4'b1000;
      program_materials(4'b1000);
      hit_gap_percent = 0;
      traffic_on = 1;
      wait_core(300);
      traffic_on = 0;
      wait_drained(20000);
      reg_read(STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS %h after the traffic drained", data));
    endtask

    // HAZARDS

    function int requests_for(logic [47:0] address);
      return requests_by_tile.exists(address) ? requests_by_tile[address] : 0;
    endfunction

    task expect_requests(logic [47:0] address, int expected, string what);
      if (requests_for(address) != expected)
        fail($sformatf("%s: %0d requests for tile %h, expected %0d", what, requests_for(address), address, expected));
    endtask

    // Protocol cases: material 0, one fine tile, zero fractions, coarse u = v = 4
    function logic [63:0] case_hit(int tile_u, int tile_v);
      next_tag = next_tag + 14'd1;
      return make_hit(next_tag, 2'd0, coordinate(4 * tile_u + 1, 0), coordinate(4 * tile_v + 1, 0),
                      11'(coordinate(1, 0)), 11'(coordinate(1, 0)));
    endfunction

    // Each case starts from an empty cache with its coarse tile loaded, by a hit on a fine tile
    // outside the case's sets.
    task start_case(int tile_u = 1, int tile_v = 1);
      wait_drained(2000);
      reg_write(CTRL, 32'h0);
      reg_write(CTRL, 32'h3);
      send(case_hit(tile_u, tile_v));
      wait_drained(2000);
    endtask

    task end_case(string what);
      int waited;
      waited = 0;
      while (hit_queue.size() > 0 || hit_valid === 1'b1 || inflight.size() > 0) begin
        wait_core(1);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: hits not retired within 2000 cycles of the last one offered", what));
          return;
        end
      end
    endtask

    // Set 0 holds (0,0), (4,0), (8,0) and (12,0), (0,0) least recently used, nothing pinned.
    task fill_set_zero();
      for (int t = 0; t < 4; t++) begin
        send(case_hit(4 * t, 0));
        end_case("set 0 fill");
      end
    endtask

    task expect_case_requests(int first, int tile_u, int expected, string what);
      int count;
      count = 0;
      for (int i = first; i < request_log.size(); i++)
        if (request_log[i] == fine_tile(0, tile_u, 0))
          count++;
      if (count != expected)
        fail($sformatf("%s: %0d requests for (%0d,0), expected %0d", what, count, tile_u, expected));
    endtask

    // Tiles A to F of one set are (set % 4 + 4k, set / 4), k = 0 to 5.
    task check_set(int set);
      int first;
      int tile_v;
      logic [47:0] tiles [6];
      tile_v = set / 4;
      for (int k = 0; k < 6; k++)
        tiles[k] = fine_tile(0, set % 4 + 4 * k, tile_v);
      start_case((set % 4 + 2) % 4, 8);
      first = request_log.size();

      // A by two hits that join, then B, C and D alone: A is least recently used
      fill_latency = 40;
      send(case_hit(set % 4, tile_v));
      send(case_hit(set % 4, tile_v));
      end_case("set fill");
      fill_latency = 4;
      for (int k = 1; k < 4; k++) begin
        send(case_hit(set % 4 + 4 * k, tile_v));
        end_case("set fill");
      end

      // After a touch of A, E takes the way of B. C and D stay.
      send(case_hit(set % 4, tile_v));
      end_case("set LRU");
      send(case_hit(set % 4 + 16, tile_v));
      end_case("set LRU");
      for (int k = 2; k < 4; k++) begin
        send(case_hit(set % 4 + 4 * k, tile_v));
        end_case("set LRU");
      end

      // A is now least recently used but pinned behind a decoder backlog on C and D, so F takes E.
      for (int n = 0; n < 6; n++)
        send(case_hit(set % 4 + 8 + 4 * (n % 2), tile_v));
      send(case_hit(set % 4, tile_v));
      send(case_hit(set % 4 + 20, tile_v));
      end_case("set pins");
      for (int k = 0; k < 6; k++)
        if (k != 1 && k != 4) begin
          send(case_hit(set % 4 + 4 * k, tile_v));
          end_case("set pins");
        end

      if (request_log.size() - first != 6)
        fail($sformatf("set %0d: %0d requests, expected A to F once each", set, request_log.size() - first));
      else
        for (int k = 0; k < 6; k++)
          if (request_log[first + k] != tiles[k])
            fail($sformatf("set %0d: request %0d is %h, expected %h", set, k, request_log[first + k], tiles[k]));
    endtask

    // Hits on fine tile (tile_u, tile_v) alone; coarse tile (1, 1) is kept cached.
    function logic [63:0] fine_only(int m, int tile_u, int tile_v);
      return new_hit(m, 4 * tile_u + 1 + random_below(RNG_MAIN, 2), 4 * tile_v + 1 + random_below(RNG_MAIN, 2), 5, 5);
    endfunction

    // LRU SHADOW

    function void shadow_clear();
      for (int i = 0; i < 32; i++) begin
        shadow_order[i].delete();
        shadow_targets[i].delete();
        for (int w = 0; w < 4; w++) begin
          shadow_valid[i][w] = 0;
          shadow_pinned[i][w] = 0;
        end
      end
    endfunction

    function int tap_line_set(logic [63:0] hit, int grid, int tap);
      logic [10:0] iu;
      logic [10:0] iv;
      iu = (11'(hit_u(hit, grid) >> 2) + 11'(tap & 1)) & grid_mask(grid);
      iv = (11'(hit_v(hit, grid) >> 2) + 11'(tap >> 1)) & grid_mask(grid);
      return 16 * grid + 4 * int'(iv[3:2]) + int'(iu[3:2]);
    endfunction

    function int shadow_way(int line_set, logic [47:0] tile);
      for (int w = 0; w < 4; w++)
        if (shadow_valid[line_set][w] && shadow_tile[line_set][w] == tile)
          return w;
      return -1;
    endfunction

    // An invalid way first, lowest index, else the least recently used unpinned way
    function int shadow_victim(int line_set);
      for (int w = 0; w < 4; w++)
        if (!shadow_valid[line_set][w])
          return w;
      for (int i = 0; i < shadow_order[line_set].size(); i++)
        if (!shadow_pinned[line_set][shadow_order[line_set][i]])
          return shadow_order[line_set][i];
      return -1;
    endfunction

    function void shadow_touch(int line_set, int way);
      for (int i = 0; i < shadow_order[line_set].size(); i++)
        if (shadow_order[line_set][i] == way) begin
          shadow_order[line_set].delete(i);
          break;
        end
      shadow_order[line_set].push_back(way);
    endfunction

    // Each distinct line of a hit in tap order. A missing tile takes its victim and is expected as a request.
    task shadow_apply(logic [63:0] hit, bit pin);
      logic [47:0] tiles [8];
      logic [10:0] iu;
      logic [10:0] iv;
      int line_set;
      int way;
      bit seen;
      hit_tiles(hit, tiles);
      for (int i = 0; i < 8; i++) begin
        seen = 0;
        for (int j = 0; j < i; j++)
          if (tiles[j] == tiles[i])
            seen = 1;
        if (seen)
          continue;
        line_set = tap_line_set(hit, i / 4, i % 4);
        way = shadow_way(line_set, tiles[i]);
        if (way < 0) begin
          way = shadow_victim(line_set);
          if (way < 0) begin
            fail($sformatf("LRU case has no victim in line set %0d", line_set));
            continue;
          end
          iu = (11'(hit_u(hit, i / 4) >> 2) + 11'(i & 1)) & grid_mask(i / 4);
          iv = (11'(hit_v(hit, i / 4) >> 2) + 11'((i % 4) >> 1)) & grid_mask(i / 4);
          shadow_tile[line_set][way] = tiles[i];
          shadow_u[line_set][way] = int'(iu >> 2);
          shadow_v[line_set][way] = int'(iv >> 2);
          shadow_valid[line_set][way] = 1;
          shadow_expected.push_back(tiles[i]);
        end
        shadow_touch(line_set, way);
        if (pin)
          shadow_pinned[line_set][way] = 1;
      end
    endtask

    task expect_shadow_requests(int first, string what);
      logic [47:0] got [$];
      bit found;
      for (int i = first; i < request_log.size(); i++)
        got.push_back(request_log[i]);
      foreach (shadow_expected[i]) begin
        found = 0;
        for (int j = 0; j < got.size(); j++)
          if (got[j] == shadow_expected[i]) begin
            got.delete(j);
            found = 1;
            break;
          end
        if (!found)
          fail($sformatf("%s: no request for tile %h", what, shadow_expected[i]));
      end
      foreach (got[j])
        fail($sformatf("%s: request for tile %h, which the LRU order keeps", what, got[j]));
      shadow_expected.delete();
    endtask

    // One hit alone, offered after the previous result
    task lone_hit(logic [63:0] hit, string what);
      int first;
      first = request_log.size();
      shadow_expected.delete();
      shadow_apply(hit, 0);
      send(hit);
      end_case(what);
      expect_shadow_requests(first, what);
    endtask

    // Material 0 hit on fine tile (fine_u, fine_v) and coarse tile (coarse_u, coarse_v), or on the
    // 2x2 tiles from there with span
    function logic [63:0] tile_hit(int fine_u, int fine_v, int coarse_u, int coarse_v, bit span = 0);
      int offset [4];
      for (int i = 0; i < 4; i++)
        offset[i] = span ? 3 : random_below(RNG_MAIN, 3);
      return new_hit(0, 4 * fine_u + offset[0], 4 * fine_v + offset[1], 4 * coarse_u + offset[2], 4 * coarse_v + offset[3]);
    endfunction

    function logic [63:0] grid_hit(int grid, int u, int v, int other_u, int other_v);
      return (grid == FINE) ? tile_hit(u, v, other_u, other_v) : tile_hit(other_u, other_v, u, v);
    endfunction

    // Eight tiles a set, in fine row 80 and coarse row 40
    function void pool_tile(int line_set, int k, output int u, output int v);
      u = line_set % 4 + 4 * k;
      v = (line_set % 16) / 4 + ((line_set < 16) ? 80 : 40);
    endfunction

    function logic [47:0] tile_at(int line_set, int u, int v);
      int grid;
      grid = line_set / 16;
      return tile_address(base_copy[grid], grid, 11'(4 * u), 11'(4 * v));
    endfunction

    // Next tile of a set: a new one once its target way is least recently used, else a touch
    // of a way ahead of the target in LRU order (now and then any other way)
    function void new_tile(int line_set, output int u, output int v);
      int k;
      do begin
        k = random_below(RNG_MAIN, 8);
        pool_tile(line_set, k, u, v);
      end while (shadow_way(line_set, tile_at(line_set, u, v)) >= 0);
    endfunction

    function void next_tile(int line_set, output int u, output int v);
      int target;
      int way;
      int ahead [$];
      if (shadow_order[line_set].size() < 4
          || (shadow_targets[line_set].size() > 0 && shadow_order[line_set][0] == shadow_targets[line_set][0])) begin
        if (shadow_order[line_set].size() == 4)
          void'(shadow_targets[line_set].pop_front());
        new_tile(line_set, u, v);
        return;
      end
      if (shadow_targets[line_set].size() == 0) begin
        way = shadow_order[line_set][3];
      end else begin
        target = shadow_targets[line_set][0];
        for (int i = 0; shadow_order[line_set][i] != target; i++)
          ahead.push_back(shadow_order[line_set][i]);
        way = ahead[random_below(RNG_MAIN, ahead.size())];
        if (chance(RNG_MAIN, 25))
          do
            way = random_below(RNG_MAIN, 4);
          while (way == target);
      end
      u = shadow_u[line_set][way];
      v = shadow_v[line_set][way];
    endfunction

    function void add_targets(int line_set, int rounds);
      int ways [$];
      for (int r = 0; r < rounds; r++) begin
        ways = '{0, 1, 2, 3};
        ways.shuffle();
        foreach (ways[i])
          shadow_targets[line_set].push_back(ways[i]);
      end
    endfunction

    // Fine set s goes with coarse set 5s+3, so every hit works on one set of each grid.
    function int coarse_partner(int set);
      return 16 + (5 * set + 3) % 16;
    endfunction

    task shadow_rounds(int fine_set, int coarse_set);
      int fu;
      int fv;
      int cu;
      int cv;
      while (shadow_targets[fine_set].size() > 0 || shadow_targets[coarse_set].size() > 0
             || shadow_order[fine_set].size() < 4 || shadow_order[coarse_set].size() < 4) begin
        next_tile(fine_set, fu, fv);
        next_tile(coarse_set, cu, cv);
        lone_hit(tile_hit(fu, fv, cu, cv), $sformatf("LRU fine set %0d, coarse set %0d", fine_set, coarse_set - 16));
      end
    endtask

    task shadow_invalidate();
      wait_drained(5000);
      for (int i = 0; i < 32; i++)
        for (int w = 0; w < 4; w++) begin
          old_u[i][w] = shadow_u[i][w];
          old_v[i][w] = shadow_v[i][w];
          old_valid[i][w] = shadow_valid[i][w];
        end
      reg_write(CTRL, 32'h0);
      reg_write(CTRL, 32'h3);
      shadow_clear();
    endtask

    // The LRU line of a set stays while a hit that waits for a fill pins it, so a new tile takes
    // the next line in LRU order.
    task pinned_case(int line_set, int fresh);
      int grid;
      int other;
      int way;
      int first;
      int u;
      int v;
      int fresh_u;
      int fresh_v;
      int home_u;
      int home_v;
      int home_set;
      int ways [$];
      logic [63:0] hit;
      string what;
      grid = line_set / 16;
      other = 1 - grid;
      what = $sformatf("pinned LRU line, line set %0d", line_set);
      fresh_u = (grid == FINE) ? fresh % 128 : fresh % 512;
      fresh_v = (grid == FINE) ? 100 + fresh / 128 : 300 + fresh / 512;
      home_set = 16 * other + (4 * (fresh_v % 4) + fresh_u % 4 + 8) % 16;
      way = shadow_order[home_set][3];
      home_u = shadow_u[home_set][way];
      home_v = shadow_v[home_set][way];
      wait_drained(5000);
      first = request_log.size();
      shadow_expected.delete();
      fill_latency = 200;

      // A hit on one line of the set waits for a fresh tile of the other grid
      way = shadow_order[line_set][random_below(RNG_MAIN, 4)];
      hit = grid_hit(grid, shadow_u[line_set][way], shadow_v[line_set][way], fresh_u, fresh_v);
      shadow_apply(hit, 1);
      send(hit);
      wait_core(40);

      // The other three ways are touched and read, then a new tile comes
      for (int w = 0; w < 4; w++)
        if (w != way)
          ways.push_back(w);
      ways.shuffle();
      foreach (ways[i]) begin
        hit = grid_hit(grid, shadow_u[line_set][ways[i]], shadow_v[line_set][ways[i]], home_u, home_v);
        shadow_apply(hit, 0);
        send(hit);
        wait_core(40);
      end
      new_tile(line_set, u, v);
      hit = grid_hit(grid, u, v, home_u, home_v);
      shadow_apply(hit, 0);
      send(hit);
      end_case(what);
      for (int i = 0; i < 32; i++)
        for (int w = 0; w < 4; w++)
          shadow_pinned[i][w] = 0;
      fill_latency = 4;
      expect_shadow_requests(first, what);
    endtask

    // After an invalidate, span hits allocate on every tap in one half of the sets, then the other
    // half takes back its old tiles, so a tag left valid shows as a missing request.
    task refill_half(int half);
      int k;
      int fine_u;
      int coarse_u;
      string what;
      what = $sformatf("refill after invalidate, half %0d", half);
      for (int h = 0; h < 2; h++) begin
        k = random_below(RNG_MAIN, 8);
        lone_hit(tile_hit(4 * k + 2 * h, 80 + 2 * half, 4 * k + 2 * h, 40 + 2 * half, 1), what);
      end
      for (int set = 8 * (1 - half); set < 8 * (1 - half) + 8; set++)
        for (int w = 0; w < 4; w++)
          if (old_valid[set][w] && old_valid[16 + set][w])
            lone_hit(tile_hit(old_u[set][w], old_v[set][w], old_u[16 + set][w], old_v[16 + set][w]), what);
      for (int set = 0; set < 16; set++) begin
        add_targets(set, 1);
        add_targets(coarse_partner(set), 1);
        shadow_rounds(set, coarse_partner(set));
      end
    endtask

    task lru_cases();
      int fine_lines [$];
      int coarse_lines [$];
      int fine;
      int coarse;
      int first;
      logic [63:0] hit;
      fill_latency = 4;
      shadow_invalidate();

      // Fill, then each way of every set evicted twice as the LRU line, in a random order
      for (int set = 0; set < 16; set++) begin
        add_targets(set, 2);
        add_targets(coarse_partner(set), 2);
        shadow_rounds(set, coarse_partner(set));
      end

      // A pinned LRU line kept, in every set of both grids
      for (int set = 0; set < 16; set++) begin
        pinned_case(set, 2 * set);
        pinned_case(coarse_partner(set), 2 * set + 1);
      end

      // Every line pinned and released under a decoder backlog, in a known order
      for (int i = 0; i < 32; i++)
        foreach (shadow_order[i][n])
          if (i < 16)
            fine_lines.push_back(4 * i + shadow_order[i][n]);
          else
            coarse_lines.push_back(4 * (i - 16) + shadow_order[i][n]);
      fine_lines.shuffle();
      coarse_lines.shuffle();
      shadow_expected.delete();
      first = request_log.size();
      for (int n = 0; n < 2 * fine_lines.size(); n++) begin
        fine = fine_lines[n % fine_lines.size()];
        coarse = coarse_lines[(5 * n + 7) % coarse_lines.size()];
        hit = tile_hit(shadow_u[fine / 4][fine % 4], shadow_v[fine / 4][fine % 4],
                       shadow_u[16 + coarse / 4][coarse % 4], shadow_v[16 + coarse / 4][coarse % 4]);
        shadow_apply(hit, 0);
        send(hit);
      end
      end_case("every line pinned");
      expect_shadow_requests(first, "every line pinned");

      // Every line used through each of the four taps of its grid, by hits that span 2 x 2 tiles
      for (int tap = 0; tap < 4; tap++)
        for (int n = 0; n < 64; n++) begin
          fine = n;
          coarse = (5 * n + 3) % 64;
          hit = tile_hit(shadow_u[fine / 4][fine % 4] - tap % 2, shadow_v[fine / 4][fine % 4] - tap / 2,
                         shadow_u[16 + coarse / 4][coarse % 4] - tap % 2, shadow_v[16 + coarse / 4][coarse % 4] - tap / 2, 1);
          lone_hit(hit, $sformatf("line %0d through tap %0d", n, tap));
        end

      // Old tiles taken back after an invalidate, one half of the sets at a time
      for (int half = 0; half < 2; half++) begin
        shadow_invalidate();
        refill_half(half);
      end
      expect_read(ERROR, 32'h0, "ERROR after the LRU cases");
    endtask

    // PIN HANDOVER

    // Two equal all-hit hits on fine line (set pair % 16, way pair / 16) and the coarse line of
    // the same set and way, accepted gap cycles apart. Counts the cycles with hit_ready low until
    // both have retired.
    task pin_handover(int pair, int gap, output int low_cycles);
      int fine_u;
      int fine_v;
      int coarse_u;
      int coarse_v;
      int accepted;
      int apart;
      logic [63:0] hit;
      pool_tile(pair % 16, pair / 16, fine_u, fine_v);
      pool_tile(16 + pair % 16, pair / 16, coarse_u, coarse_v);
      hit = tile_hit(fine_u, fine_v, coarse_u, coarse_v);
      accepted = accepted_count;
      send(hit);
      if (gap == 1) begin
        send(hit);
      end else begin
        while (accepted_count == accepted)
          wait_core(1);
        repeat (gap - 2)
          wait_core(1);
        send(hit);
      end
      while (accepted_count < accepted + 2)
        wait_core(1);
      apart = int'(inflight[$].accept_cycle - inflight[$ - 1].accept_cycle);
      if (apart != gap)
        fail($sformatf("pin handover %0d: hits accepted %0d cycles apart, expected %0d", pair, apart, gap));
      low_cycles = 0;
      while (inflight.size() > 0) begin
        wait_core(1);
        if (hit_ready !== 1'b1)
          low_cycles++;
      end
      repeat (4) begin
        wait_core(1);
        if (hit_ready !== 1'b1)
          low_cycles++;
      end
    endtask

    // A pin released and taken in one cycle must not set the retry request. A lone hit pins its
    // lines in cycle 4 after acceptance and releases the fine line in cycle 5 and the coarse line
    // in cycle 6, so a gap of 1 hands the fine line from the first hit to the second and a gap of
    // 2 the coarse line. Each pin count that falls to zero holds hit_ready low for one cycle: the
    // second hit's two lines always, and the first hit's lines that the second had not yet taken.
    task pin_handover_cases();
      int fine_u;
      int fine_v;
      int coarse_u;
      int coarse_v;
      int low_cycles;
      shadow_invalidate();
      for (int pair = 0; pair < 64; pair++) begin
        pool_tile(pair % 16, pair / 16, fine_u, fine_v);
        pool_tile(16 + pair % 16, pair / 16, coarse_u, coarse_v);
        send(tile_hit(fine_u, fine_v, coarse_u, coarse_v));
        wait_drained(2000);
      end
      for (int pair = 0; pair < 64; pair++)
        for (int gap = 1; gap <= 3; gap++) begin
          pin_handover(pair, gap, low_cycles);
          if (low_cycles != 1 + gap)
            fail($sformatf("pin handover, fine and coarse way %0d of set %0d, gap %0d: hit_ready low %0d cycles, expected %0d",
                           pair / 16, pair % 16, gap, low_cycles, 1 + gap));
        end
      expect_read(ERROR, 32'h0, "ERROR after the pin handover cases");
    endtask

    // QUADS AT COMPLETION

    // Material 0 hit on texel (1,1) of fine tile (tile_u, tile_v), with nonzero fractions, so
    // its four fine taps take one texel from each quad
    function logic [63:0] quad_hit(int tile_u, int tile_v);
      next_tag = next_tag + 14'd1;
      return make_hit(next_tag, 2'd0, coordinate(4 * tile_u + 1, 1 + random_below(RNG_MAIN, 3)),
                      coordinate(4 * tile_v + 1, 1 + random_below(RNG_MAIN, 3)), 11'(coordinate(5, 0)),
                      11'(coordinate(5, 0)));
    endfunction

    // A tile is read only after all four of its beats are written. An all-hit hit reads the
    // fine grid while the beats of a fresh tile arrive, which holds one of them in the fill
    // buffer, and a second hit on the fresh tile is looked up around the cycle in which the
    // tile completes.
    task completion_quad_cases();
      logic [47:0] tile;
      longint start;
      int tile_u;
      int tile_v;
      $display("quads at completion, from core cycle %0d", cycle);
      send(new_hit(0, 5, 5, 5, 5));
      wait_drained(2000);
      for (int held = 0; held < 10; held++)
        for (int delta = -3; delta <= 4; delta++) begin
          tile_u = 100 + 8 * held + delta + 3;
          tile_v = 420 + held;
          tile = fine_tile(0, tile_u, tile_v);
          start = cycle;
          send(quad_hit(tile_u, tile_v));
          while (requests_for(tile) == 0 && cycle - start < 500)
            wait_core(1);
          if (requests_for(tile) == 0)
            fail($sformatf("quads at completion, held %0d, delta %0d: no request for tile %h", held, delta, tile));
          start = cycle;
          while (cycle < start + longint'(fill_latency) + longint'(held) - 6)
            wait_core(1);
          send(new_hit(0, 5, 5, 5, 5));
          while (cycle < start + longint'(fill_latency) + 1 + longint'(delta))
            wait_core(1);
          send(quad_hit(tile_u, tile_v));
          wait_drained(2000);
        end
    endtask

    // REQUEST TABLE WRAP

    // Requests leave in table order and the table restarts at entry 0 with a core reset, so the
    // entry of a request is its number since the reset modulo 24. Material 1 throughout: fine
    // tile (300,300) and coarse tile (100,100) stay warm, one-tile fillers take odd fine columns
    // from row 200, and each case takes fresh tiles, fine from row 8 and coarse from row 0.
    localparam int ENTRIES = 24;
    int next_fine = 0;
    int next_coarse = 0;
    int next_filler = 0;

    function int table_tail();
      return (request_count - requests_at_reset) % ENTRIES;
    endfunction

    // Texel of a tap pair: inside the tile at span 1, across into the next tile at span 2
    function int span_texel(int tile, int span);
      return 4 * tile + (span == 2 ? 3 : 1);
    endfunction

    function logic [63:0] texel_hit(int fine_u, int fine_v, int coarse_u, int coarse_v, int fraction);
      next_tag = next_tag + 14'd1;
      return make_hit(next_tag, 2'd1, coordinate(fine_u, fraction), coordinate(fine_v, fraction),
                      11'(coordinate(coarse_u, fraction)), 11'(coordinate(coarse_v, fraction)));
    endfunction

    // Span of tiles in one grid from (tile_u, tile_v), the warm tile in the other
    function logic [63:0] span_hit(int grid, int tile_u, int tile_v, int span_u, int span_v, int fraction);
      if (grid == FINE)
        return texel_hit(span_texel(tile_u, span_u), span_texel(tile_v, span_v), 401, 401, fraction);
      return texel_hit(1201, 1201, span_texel(tile_u, span_u), span_texel(tile_v, span_v), fraction);
    endfunction

    function void fresh_tile(int grid, output int tile_u, output int tile_v);
      if (grid == FINE) begin
        tile_u = 2 * (next_fine % 64);
        tile_v = 2 * (next_fine / 64) + 8;
        next_fine++;
      end else begin
        tile_u = 2 * (next_coarse % 32);
        tile_v = 2 * (next_coarse / 32);
        next_coarse++;
      end
    endfunction

    function logic [63:0] filler_hit();
      next_filler++;
      return texel_hit(span_texel(2 * (next_filler % 250) + 1, 1), span_texel(200 + next_filler / 250, 1), 401, 401, 1);
    endfunction

    // Distinct tiles of one grid of a hit
    function void grid_tiles(logic [63:0] hit, int grid, output logic [47:0] tiles [$]);
      logic [47:0] all [8];
      bit seen;
      hit_tiles(hit, all);
      tiles.delete();
      for (int t = 4 * grid; t < 4 * grid + 4; t++) begin
        seen = 0;
        foreach (tiles[i])
          if (tiles[i] == all[t])
            seen = 1;
        if (!seen)
          tiles.push_back(all[t]);
      end
    endfunction

    // Accepts first, then offers second so that it is taken gap cycles later if hit_ready stays
    // high. An exact case fails on any other distance.
    task send_apart(logic [63:0] first, logic [63:0] second, int gap, bit exact, string what);
      int accepted;
      int apart;
      accepted = accepted_count;
      send(first);
      if (gap == 1) begin
        send(second);
      end else begin
        while (accepted_count == accepted)
          wait_core(1);
        repeat (gap - 2)
          wait_core(1);
        send(second);
      end
      while (accepted_count < accepted + 2)
        wait_core(1);
      apart = int'(inflight[$].accept_cycle - inflight[$ - 1].accept_cycle);
      if (exact && apart != gap)
        fail($sformatf("%s: hits accepted %0d cycles apart, expected %0d", what, apart, gap));
    endtask

    // Each tile requested once since request first, and nothing else
    task expect_case_tiles(int first, logic [47:0] tiles [$], string what);
      int count;
      foreach (tiles[i]) begin
        count = 0;
        for (int r = first; r < request_log.size(); r++)
          if (request_log[r] == tiles[i])
            count++;
        if (count != 1)
          fail($sformatf("%s: %0d requests for tile %h, expected 1", what, count, tiles[i]));
      end
      if (request_log.size() - first != tiles.size())
        fail($sformatf("%s: %0d requests, expected %0d", what, request_log.size() - first, tiles.size()));
    endtask

    // A lone hit on both warm tiles, fetched again if a case evicted them
    task warm_up();
      fill_latency = 2;
      fill_spacing = 0;
      send(span_hit(FINE, 300, 300, 1, 1, 0));
      wait_drained(5000);
    endtask

    // Brings the warm tiles in, then moves the tail to entry with one-tile fillers on short
    // fills. The last lag fillers get long fills, so the head stays lag entries behind.
    task place_tail(int entry, int lag);
      int fillers;
      int rounds;
      int waited;
      warm_up();
      rounds = 0;
      while (table_tail() != (entry - lag + ENTRIES) % ENTRIES) begin
        rounds++;
        if (rounds > 4) begin
          fail($sformatf("wrap joins: the tail did not reach entry %0d", entry - lag));
          return;
        end
        fillers = (entry - lag + 2 * ENTRIES - table_tail()) % ENTRIES;
        repeat (fillers) begin
          send(filler_hit());
          wait_core(2);
        end
        wait_drained(5000);
      end
      fill_latency = 60;
      repeat (lag) begin
        send(filler_hit());
        wait_core(1);
      end
      waited = 0;
      while (table_tail() != entry && waited < 50) begin
        wait_core(1);
        waited++;
      end
      if (table_tail() != entry || fill_jobs.size() != lag)
        fail($sformatf("wrap joins: tail at entry %0d with %0d tiles outstanding, expected %0d and %0d",
                       table_tail(), fill_jobs.size(), entry, lag));
    endtask

    // The first hit takes the new tiles of one grid from entry on, across entry 23 where it
    // takes three or four. The second hit follows six cycles later and joins every one of them,
    // taking no entry in that grid. Tiles complete at least 30 cycles apart, so a second hit
    // that waits for any entry but the youngest reads a line before its fill.
    task wrap_case(int grid, int entry, int lag, int span_u, int span_v);
      int tile_u;
      int tile_v;
      int first;
      string what;
      logic [63:0] first_hit;
      logic [47:0] tiles [$];
      what = $sformatf("wrap join, grid %0d, tail %0d, head %0d behind, span %0dx%0d", grid, entry, lag, span_u, span_v);
      fresh_tile(grid, tile_u, tile_v);
      place_tail(entry, lag);
      fill_latency = 30;
      fill_spacing = 34;
      first = request_log.size();
      first_hit = span_hit(grid, tile_u, tile_v, span_u, span_v, 2);
      send_apart(first_hit, span_hit(grid, tile_u, tile_v, span_u, span_v, 3), 6, 0, what);
      wait_drained(5000);
      grid_tiles(first_hit, grid, tiles);
      expect_case_tiles(first, tiles, what);
      if ((first - requests_at_reset) % ENTRIES != entry)
        fail($sformatf("%s: first new tile took entry %0d", what, (first - requests_at_reset) % ENTRIES));
    endtask

    // The second hit follows the first by gap cycles on the same new tiles. At a gap of 1 its
    // lookup misses, and the allocate stage must turn the miss into a join.
    task join_case(int grid, int gap, int span);
      int tile_u;
      int tile_v;
      int first;
      string what;
      logic [63:0] first_hit;
      logic [47:0] tiles [$];
      what = $sformatf("join correction, grid %0d, gap %0d, span %0d", grid, gap, span);
      fresh_tile(grid, tile_u, tile_v);
      warm_up();
      fill_latency = 30;
      fill_spacing = 0;
      first = request_log.size();
      first_hit = span_hit(grid, tile_u, tile_v, span, span, 0);
      send_apart(first_hit, span_hit(grid, tile_u, tile_v, span, span, 1), gap, 1, what);
      wait_drained(5000);
      grid_tiles(first_hit, grid, tiles);
      expect_case_tiles(first, tiles, what);
    endtask

    // The second hit shares the first hit's new tile in one grid and takes a new tile in the
    // other, delay cycles later, so one delay puts its allocate stage in the cycle in which the
    // shared tile completes.
    task completion_case(int grid, int delay);
      int tile_u;
      int tile_v;
      int other_u;
      int other_v;
      int first;
      string what;
      logic [63:0] first_hit;
      logic [63:0] second_hit;
      logic [47:0] tiles [$];
      logic [47:0] other [$];
      what = $sformatf("completion correction, grid %0d, delay %0d", grid, delay);
      fresh_tile(grid, tile_u, tile_v);
      fresh_tile(1 - grid, other_u, other_v);
      warm_up();
      fill_latency = 2;
      fill_spacing = 0;
      first = request_log.size();
      first_hit = span_hit(grid, tile_u, tile_v, 1, 1, 0);
      if (grid == FINE)
        second_hit = texel_hit(span_texel(tile_u, 1), span_texel(tile_v, 1), span_texel(other_u, 1), span_texel(other_v, 1), 1);
      else
        second_hit = texel_hit(span_texel(other_u, 1), span_texel(other_v, 1), span_texel(tile_u, 1), span_texel(tile_v, 1), 1);
      send_apart(first_hit, second_hit, delay + 1, 0, what);
      wait_drained(5000);
      grid_tiles(first_hit, grid, tiles);
      grid_tiles(second_hit, 1 - grid, other);
      tiles.push_back(other[0]);
      expect_case_tiles(first, tiles, what);
    endtask

    // Z takes a new coarse tile and A a new fine tile. B joins Z's tile while its fine taps hit,
    // so A waits for a fine entry and B only for an older coarse one, which completes first.
    // The three are accepted back to back, and 128 cases put A in every slot with B in the next.
    task slot_pair_case();
      int fine_u;
      int fine_v;
      int coarse_u;
      int coarse_v;
      int first;
      logic [63:0] hits [3];
      logic [47:0] tiles [$];
      logic [47:0] other [$];
      fresh_tile(FINE, fine_u, fine_v);
      fresh_tile(COARSE, coarse_u, coarse_v);
      fill_latency = 30;
      fill_spacing = 34;
      first = request_log.size();
      hits[0] = span_hit(COARSE, coarse_u, coarse_v, 1, 1, 0);
      hits[1] = span_hit(FINE, fine_u, fine_v, 1, 1, 1);
      hits[2] = span_hit(COARSE, coarse_u, coarse_v, 1, 1, 2);
      foreach (hits[i])
        send(hits[i]);
      wait_drained(5000);
      grid_tiles(hits[0], COARSE, tiles);
      grid_tiles(hits[1], FINE, other);
      tiles.push_back(other[0]);
      expect_case_tiles(first, tiles, "slot pair");
    endtask

    task wrap_join_cases();
      $display("wrap joins, from core cycle %0d", cycle);
      wait_drained(5000);
      reg_write(CTRL, 32'h0);
      reg_write(CTRL, 32'h3);
      for (int grid = 0; grid < 2; grid++)
        for (int entry = 20; entry < ENTRIES; entry++) begin
          wrap_case(grid, entry, 0, 2, 2);
          wrap_case(grid, entry, 2, 2, 2);
          wrap_case(grid, entry, 0, 2, 1);
          wrap_case(grid, entry, 1, 1, 2);
        end
      $display("join corrections, from core cycle %0d", cycle);
      for (int grid = 0; grid < 2; grid++)
        for (int gap = 1; gap <= 3; gap++) begin
          join_case(grid, gap, 1);
          join_case(grid, gap, 2);
        end
      $display("completion corrections, from core cycle %0d", cycle);
      for (int grid = 0; grid < 2; grid++)
        for (int delay = 0; delay <= 20; delay++)
          completion_case(grid, delay);
      $display("slot pairs, from core cycle %0d", cycle);
      warm_up();
      repeat (128)
        slot_pair_case();
      fill_latency = 12;
      fill_spacing = 0;
      expect_read(ERROR, 32'h0, "ERROR after the wrap joins");
    endtask

    task run_hazards();
      logic [47:0] tile;
      int first;
      longint start;
      longint due;
      int requests_before;
      int set_u;
      int set_v;
      int row;
      setup(WEIGHTS_RANDOM, 1);
      fill_latency = 12;

      // P2: two hits on one tile, back to back, on an empty cache
      fill_latency = 40;
      start_case();
      first = request_log.size();
      send(case_hit(0, 0));
      send(case_hit(0, 0));
      end_case("P2");
      expect_case_requests(first, 0, 1, "P2");

      // P1: the hit on (16,0) takes the way of (0,0) under a hit on (0,0)
      start_case();
      fill_set_zero();
      first = request_log.size();
      send(case_hit(16, 0));
      send(case_hit(0, 0));
      end_case("P1");
      if (request_log.size() - first != 2 || request_log[first] != fine_tile(0, 16, 0)
          || request_log[first + 1] != fine_tile(0, 0, 0))
        fail($sformatf("P1: %0d requests after the set was filled, expected (16,0) then (0,0)",
                       request_log.size() - first));

      // P3: a third hit on (0,0) around the cycle in which its fourth beat is written
      for (int offset = -8; offset <= 8; offset++) begin
        start_case();
        first = request_log.size();
        send(case_hit(0, 0));
        send(case_hit(4, 0));
        while (request_log.size() == first)
          wait_core(1);
        due = cycle + longint'(fill_latency + 3 + offset - 2);
        while (cycle < due)
          wait_core(1);
        send(case_hit(0, 0));
        end_case($sformatf("P3 offset %0d", offset));
        expect_case_requests(first, 0, 1, $sformatf("P3 offset %0d", offset));
      end

      // P4 and R1: every way of set 0 pinned, no fill outstanding, a fifth tile
      start_case();
      fill_set_zero();
      first = request_log.size();
      for (int n = 0; n < 8; n++)
        send(case_hit(4 * (n % 4), 0));
      send(case_hit(16, 0));
      end_case("P4");
      if (request_log.size() - first != 1 || request_log[first] != fine_tile(0, 16, 0))
        fail($sformatf("P4: %0d requests, expected one for (16,0)", request_log.size() - first));
      expect_read(ERROR, 32'h0, "ERROR after the protocol cases");

      // Every fine set: a join on its first way, the LRU victim, and a pinned LRU line kept
      for (int set = 0; set < 16; set++)
        check_set(set);

      // Both grids against a shadow of their tags and LRU order
      lru_cases();

      // Pins released and taken in one cycle, on every line of both grids
      pin_handover_cases();
      fill_latency = 12;

      // R3: back-to-back hits in one set, one of them taking the other's way as victim
      for (int gap = 0; gap < 4; gap++) begin
        set_u = 1 + gap % 3;
        set_v = gap / 3 + 1;
        row = 4 * (4 + gap) + set_v;
        for (int w = 0; w < 4; w++) begin
          send(fine_only(0, set_u + 4 * w, row));
          wait_drained(5000);
        end
        requests_before = request_count;
        send(fine_only(0, set_u + 16, row));
        for (int n = 0; n < gap; n++)
          wait_core(1);
        send(fine_only(0, set_u, row));
        send(fine_only(0, set_u + 4, row));
        wait_drained(5000);
        // B and C may each fetch again a tile that an allocate just took, but nothing else
        if (request_count - requests_before > 3 || requests_for(fine_tile(0, set_u, row)) > 2
            || requests_for(fine_tile(0, set_u + 4, row)) > 2)
          fail($sformatf("R3 gap %0d: %0d requests, expected at most 3", gap, request_count - requests_before));
        expect_requests(fine_tile(0, set_u + 16, row), 1, "R3");
      end

      // R3: a hit looked up around the cycle in which its tile completes, beside a read stream
      for (int t = 0; t < 16; t++)
        send(new_hit(1, 4 * (t % 4) + 1, 4 * (t / 4) + 1, 4 * (t % 4) + 1, 4 * (t / 4) + 1));
      wait_drained(5000);
      traffic_materials = 4'b0010;
      traffic_cached = 1;
      traffic_depth = 6;
      traffic_on = 1;
      for (int delta = -8; delta <= 8; delta++) begin
        tile = fine_tile(0, 60 + delta, 201 + 4 * (delta + 8));
        start = cycle;
        send(fine_only(0, 60 + delta, 201 + 4 * (delta + 8)));
        while (requests_for(tile) == 0 && cycle - start < 500)
          wait_core(1);
        if (requests_for(tile) == 0)
          fail($sformatf("completion delta %0d: no request for tile %h", delta, tile));
        due = cycle + longint'(fill_latency + 1 + delta);
        while (cycle < due)
          wait_core(1);
        send(fine_only(0, 60 + delta, 201 + 4 * (delta + 8)));
        wait_core(60);
        expect_requests(tile, 1, $sformatf("completion delta %0d", delta));
      end
      traffic_on = 0;
      traffic_cached = 0;
      traffic_depth = 1000;
      wait_drained(5000);

      // A hit looked up as its tile completes, with one beat held back by a read
      completion_quad_cases();

      // Two and three hits need one tile
      for (int n = 2; n <= 3; n++) begin
        tile = fine_tile(2, 80 + n, 300);
        for (int i = 0; i < n; i++)
          send(fine_only(2, 80 + n, 300));
        wait_drained(5000);
        expect_requests(tile, 1, "hits joining one request");
      end

      // Results of several hits ready at once leave in acceptance order
      send(new_hit(3, 5, 5, 5, 5));
      wait_drained(5000);
      fill_latency = 80;
      res_hold = 1;
      send(fine_only(3, 90, 310));
      for (int n = 0; n < 6; n++)
        send(new_hit(3, 4 + random_below(RNG_MAIN, 3), 4 + random_below(RNG_MAIN, 3), 5, 5));
      send(fine_only(3, 94, 310));
      for (int n = 0; n < 4; n++)
        send(new_hit(3, 4 + random_below(RNG_MAIN, 3), 4 + random_below(RNG_MAIN, 3), 5, 5));
      wait_core(400);
      res_hold = 0;
      wait_drained(5000);
      fill_latency = 12;

      // Joins across the request table wrap, then the join and completion corrections
      wrap_join_cases();

      // R5, R8: core reset across hit transfers, at three phases of the cycle; hit port closed until enable
      traffic_materials = 4'b0011;
      hit_gap_percent = 0;
      traffic_on = 1;
      for (int k = 0; k < 3; k++) begin
        wait_core(40);
        pulse_core_reset(core_reset_minimum(), 0.05 + 0.45 * k, 0.5);
        wait_core_ready();
        wait_core(60);
        program_materials(4'b1111);
        reg_write(CTRL, 32'h1);
      end

      // R6: core reset while slice 7 of a weight word commits
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 7; s++)
          reg_write(12'(8 * (16 * 2 + k) + s), random_word(RNG_MAIN));
        fork
          reg_write(12'(8 * (16 * 2 + k) + 7), random_word(RNG_MAIN));
          begin
            @(posedge clk_reg);
            #(reg_period_ns * (1 + 2 * k) + 0.3);
            pulse_core_reset(core_reset_minimum(), 0.5, 0.5);
          end
        join
        core_reset_recover(0, 0, 4'b1111);
        expect_word(16 * 2 + k, "R6");
      end
      traffic_materials = 4'b0100;
      wait_core(200);
      traffic_on = 0;
      wait_drained(5000);
    endtask

  endclass

  test_steps steps;

  // Power-on core reset edges: 12, or the core minimum of 3 clk_reg cycles if that is longer
  function automatic int power_on_core_edges();
    int edges;
    edges = int'($ceil(3.0 * reg_period_ns / period_ns - 1.0e-6));
    return edges > 12 ? edges : 12;
  endfunction

  // MAIN

  initial begin : main
    real watchdog_ns;
    real core_high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    reg_phase_ns = 1.313 + 0.217 * real'(seed % 9);
    for (int i = 0; i < 5; i++)
      rng_state[i] = 64'h9E37_79B9_7F4A_7C15 * 64'(8 * seed + i + 1) ^ 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 64; i++)
      store_copy[i] = '0;
    for (int m = 0; m < 4; m++) begin
      shift_copy[m] = '0;
      shift_plan[m] = '0;
      shift_moving[m] = 0;
      shift_before[m] = '0;
      shift_after[m] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      base_copy[i] = '0;
      base_plan[i] = '0;
    end

    // Half periods are rounded to 1 ps apart, so the period itself stays exact.
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(period_ns - core_high_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
      end
    join_none

    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none

    // Power-on reset, both domains
    // Each reset lasts past its minimum, so the reset checks of both ports are judged from the first access on.
    repeat (power_on_core_edges()) @(posedge clk_core);
    #(0.4 * period_ns);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    #(0.6 * reg_period_ns);
    rst_reg_n = 1'b1;
    steps = new();
    steps.wait_core_ready();
    repeat (4) @(posedge clk_reg);
    $display("test %s, seed %0d, core period %0.3f ns, register clock phase %0.3f ns", test_name, seed, period_ns, reg_phase_ns);

    case (test_name)
      "allhit": steps.run_allhit();
      "allmiss": steps.run_allmiss();
      "latency": steps.run_latency();
      "virus": steps.run_virus();
      "mixed": steps.run_mixed();
      "regport": steps.run_regport();
      "inflight": steps.run_inflight();
      "reset_core": steps.run_reset_core();
      "reset_reg": steps.run_reset_reg();
      "reset_both": steps.run_reset_both();
      "hazards": steps.run_hazards();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase

    steps.wait_drained(20000);
    if (inflight.size() != 0 || fill_jobs.size() != 0)
      fail("hits or fills left at the end of the run");
    $display("%0d hits, %0d results, %0d requests, %0d fill beats, %0d core cycles",
             accepted_count, result_count, request_count, beat_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
