// Random legal traffic on every port of the top, with resets of each domain in mid-traffic.
`timescale 1ns/1ps
module lockstep_random_tb;
  import ndc_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h800;
  localparam logic [11:0] STATUS = 12'h801;
  localparam logic [11:0] ERROR = 12'h802;
  localparam logic [11:0] SHIFT0 = 12'h804;
  localparam logic [11:0] BASE0 = 12'h810;

  // RUN SETTINGS
  int seed = 1;
  longint traffic_cycles = 100000;
  int reset_interval = 6000;          // mean core cycles between resets
  real core_period_ns = 0.943;
  real reg_period_ns = 5.0;
  real reg_phase_ns;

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

  // RANDOM STREAMS
  // One xorshift stream a process, so the run repeats exactly in any simulator.
  localparam int RNG_HIT = 0;
  localparam int RNG_PORTS = 1;
  localparam int RNG_FILL = 2;
  localparam int RNG_HOST = 3;
  localparam int RNG_RESET = 4;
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

  function automatic int random_range(int stream, int low, int high);
    return low + random_below(stream, high - low + 1);
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_below(stream, 100) < percent;
  endfunction

  function automatic logic [47:0] random_base(int stream);
    logic [31:0] high;
    high = random_word(stream);
    return {high[15:0], random_word(stream)};
  endfunction

  function automatic logic [255:0] random_beat(int stream);
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random_word(stream);
    return beat;
  endfunction

  // SHARED STATE
  longint cycle = 0;
  bit traffic_on = 1'b0;
  bit resets_on = 1'b0;
  bit need_config = 1'b0;
  int reg_reset_request = 0;          // length in clk_reg cycles, 0 for none
  int core_low_edges = 0;
  logic [3:0] material_held = '0;
  int inflight [4];
  logic [47:0] base_shadow [8];
  logic [7:0] shift_shadow [4];
  bit spurious_beat_request = 1'b0;

  // Traffic shape, redrawn for every phase
  int mode;                           // 0 hot, 1 spread, 2 set conflicts, 3 tile pool
  int hit_percent;
  int res_percent;
  int req_percent;
  int fill_percent;
  int latency_max;
  int hot_u;
  int hot_v;
  int pool_u [16];
  int pool_v [16];

  // COUNTERS
  longint hits_accepted = 0;
  longint hits_joining = 0;
  longint results_out = 0;
  longint requests_out = 0;
  longint beats_in = 0;
  longint retry_stall_cycles = 0;
  longint full_stall_cycles = 0;
  longint ready_drops = 0;
  longint enable_clears = 0;
  longint core_resets = 0;
  longint reg_resets = 0;
  longint both_resets = 0;
  longint reg_reads = 0;
  longint reg_writes = 0;
  longint accesses_abandoned = 0;
  longint weight_reloads = 0;
  longint idle_phases = 0;
  longint spurious_beats = 0;
  int max_inflight = 0;
  int max_outstanding = 0;
  int max_status_inflight = 0;
  int max_status_entries = 0;
  longint mode_hits [4] = '{0, 0, 0, 0};

  // TILES IN FLIGHT
  // Requests sent and not yet filled, by address, to count hits that join a pending tile.
  int tiles_pending [logic [47:0]];
  int outstanding = 0;

  function automatic int total_inflight();
    return inflight[0] + inflight[1] + inflight[2] + inflight[3];
  endfunction

  function automatic bit hit_joins(logic [63:0] hit);
    logic [1:0] material;
    material = hit[15:14];
    for (int grid = 0; grid < 2; grid++)
      for (int tap = 0; tap < 4; tap++)
        if (tiles_pending.exists(hit_tile(hit, base_shadow[2 * material + grid], grid, tap)))
          return 1;
    return 0;
  endfunction

  // HIT RECORDS
  function automatic logic [63:0] new_hit();
    logic [1:0] material;
    int fine_u;
    int fine_v;
    int coarse_u;
    int coarse_v;
    int pick;
    do
      material = 2'(random_below(RNG_HIT, 4));
    while (material_held[material]);
    case (mode)
      0: begin
        fine_u = hot_u + random_below(RNG_HIT, 6);
        fine_v = hot_v + random_below(RNG_HIT, 6);
        coarse_u = hot_u / 4 + random_below(RNG_HIT, 3);
        coarse_v = hot_v / 4 + random_below(RNG_HIT, 3);
      end
      1: begin
        fine_u = random_below(RNG_HIT, 2048);
        fine_v = random_below(RNG_HIT, 2048);
        coarse_u = random_below(RNG_HIT, 512);
        coarse_v = random_below(RNG_HIT, 512);
      end
      2: begin
        // Tiles four apart share a set, so a few sets see many tags and every way can be pinned.
        fine_u = hot_u + 16 * random_below(RNG_HIT, 6) + random_below(RNG_HIT, 4);
        fine_v = hot_v + 16 * random_below(RNG_HIT, 2) + random_below(RNG_HIT, 4);
        coarse_u = hot_u / 4 + 16 * random_below(RNG_HIT, 5) + random_below(RNG_HIT, 4);
        coarse_v = hot_v / 4 + random_below(RNG_HIT, 4);
      end
      default: begin
        pick = random_below(RNG_HIT, 16);
        fine_u = pool_u[pick] + random_below(RNG_HIT, 4);
        fine_v = pool_v[pick] + random_below(RNG_HIT, 4);
        coarse_u = pool_u[pick] / 4 + random_below(RNG_HIT, 2);
        coarse_v = pool_v[pick] / 4 + random_below(RNG_HIT, 2);
      end
    endcase
    return make_hit(14'(random_word(RNG_HIT)), material,
                    coordinate(fine_u % 2048, random_below(RNG_HIT, 4)), coordinate(fine_v % 2048, random_below(RNG_HIT, 4)),
                    11'(coordinate(coarse_u % 512, random_below(RNG_HIT, 4))),
                    11'(coordinate(coarse_v % 512, random_below(RNG_HIT, 4))));
  endfunction

  function automatic void new_phase();
    int shapes [4];
    mode = random_below(RNG_PORTS, 4);
    shapes = '{100, 100, 60, 20};
    hit_percent = shapes[random_below(RNG_PORTS, 4)];
    shapes = '{100, 70, 30, 3};
    res_percent = shapes[random_below(RNG_PORTS, 4)];
    shapes = '{100, 100, 60, 15};
    req_percent = shapes[random_below(RNG_PORTS, 4)];
    shapes = '{100, 100, 70, 30};
    fill_percent = shapes[random_below(RNG_PORTS, 4)];
    shapes = '{0, 3, 30, 200};
    latency_max = shapes[random_below(RNG_PORTS, 4)];
    hot_u = random_below(RNG_PORTS, 2048);
    hot_v = random_below(RNG_PORTS, 2048);
    for (int i = 0; i < 16; i++) begin
      pool_u[i] = random_below(RNG_PORTS, 2048);
      pool_v[i] = random_below(RNG_PORTS, 2048);
    end
  endfunction

  // CORE SIDE
  // Inputs change just after the rising edge. Outputs are read as they stood before it.
  typedef struct {
    logic [47:0] address;
    longint due;
  } fill_job_t;
  fill_job_t fill_jobs [$];
  int fill_beat = 0;
  logic hit_ready_before = 1'b0;
  longint phase_end = 0;

  always @(posedge clk_core) begin : core_side
    bit hit_taken;
    bit res_taken;
    bit req_taken;
    bit fill_taken;
    fill_job_t job;

    cycle++;
    hit_taken = hit_valid === 1'b1 && hit_ready === 1'b1;
    res_taken = res_valid === 1'b1 && res_ready === 1'b1;
    req_taken = req_valid === 1'b1 && req_ready === 1'b1;
    fill_taken = fill_valid === 1'b1 && fill_ready === 1'b1;

    // Transfers
    if (hit_taken) begin
      hits_accepted++;
      mode_hits[mode]++;
      inflight[hit_data[15:14]]++;
      if (hit_joins(hit_data))
        hits_joining++;
    end
    if (hit_valid === 1'b1 && hit_ready !== 1'b1 && core_low_edges == 0 && rst_core_n === 1'b1 && cycle > 4) begin
      if (total_inflight() >= 128)
        full_stall_cycles++;
      else
        retry_stall_cycles++;
    end
    if (hit_ready_before === 1'b1 && hit_ready === 1'b0 && rst_core_n === 1'b1 && core_low_edges == 0 && total_inflight() < 127)
      ready_drops++;
    hit_ready_before = hit_ready;
    if (res_taken) begin
      results_out++;
      inflight[res_data[79:78]]--;
    end
    if (req_taken) begin
      requests_out++;
      outstanding++;
      if (tiles_pending.exists(req_data))
        tiles_pending[req_data]++;
      else
        tiles_pending[req_data] = 1;
      fill_jobs.push_back('{req_data, cycle + longint'(random_range(RNG_FILL, 1, latency_max + 1))});
    end
    if (fill_taken) begin
      beats_in++;
      fill_beat++;
      if (fill_beat == 4 && fill_jobs.size() > 0) begin
        job = fill_jobs.pop_front();
        if (tiles_pending.exists(job.address)) begin
          tiles_pending[job.address]--;
          if (tiles_pending[job.address] == 0)
            tiles_pending.delete(job.address);
        end
        outstanding--;
        fill_beat = 0;
      end else if (fill_jobs.size() == 0) begin
        fill_beat = 0;
      end
    end
    if (total_inflight() > max_inflight)
      max_inflight = total_inflight();
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;

    // Core reset
    // Everything in flight is dropped once the reset has acted, and the fill source is reset with the core.
    if (rst_core_n === 1'b0) begin
      core_low_edges++;
      if (core_low_edges > 3) begin
        for (int m = 0; m < 4; m++)
          inflight[m] = 0;
        fill_jobs.delete();
        tiles_pending.delete();
        outstanding = 0;
        fill_beat = 0;
      end
    end else begin
      core_low_edges = 0;
    end

    // Traffic shape
    if (cycle >= phase_end) begin
      new_phase();
      phase_end = cycle + longint'(random_range(RNG_PORTS, 500, 6000));
    end

    // Hit port
    if (hit_valid === 1'b1 && !hit_taken) begin
      hit_valid <= 1'b1;
    end else if (traffic_on && chance(RNG_HIT, hit_percent)) begin
      hit_valid <= 1'b1;
      hit_data <= new_hit();
    end else begin
      hit_valid <= 1'b0;
    end

    // Result and request ports
    res_ready <= chance(RNG_PORTS, res_percent);
    req_ready <= chance(RNG_PORTS, req_percent);

    // Fill port
    if (rst_core_n === 1'b0) begin
      fill_valid <= 1'b0;
    end else if (fill_valid === 1'b1 && !fill_taken) begin
      fill_valid <= 1'b1;
    end else if (fill_jobs.size() > 0 && fill_jobs[0].due <= cycle && chance(RNG_FILL, fill_percent)) begin
      fill_valid <= 1'b1;
      fill_data <= random_beat(RNG_FILL);
    end else if (spurious_beat_request && fill_jobs.size() == 0 && req_valid === 1'b0) begin
      // Only in an idle phase, when no request can be outstanding.
      spurious_beat_request = 1'b0;
      spurious_beats++;
      fill_valid <= 1'b1;
      fill_data <= random_beat(RNG_FILL);
    end else begin
      fill_valid <= 1'b0;
    end
  end

  // RESETS
  // Shortest core reset in clk_core edges: 8 core cycles, and 3 clk_reg cycles for the register side to finish
  // copying its read data before the core can perform the access again
  function automatic int core_reset_minimum();
    int edges;
    edges = int'($ceil(3.0 * reg_period_ns / core_period_ns - 1.0e-6));
    return edges > 8 ? edges : 8;
  endfunction

  // Core resets are asserted between edges, as the input is asynchronous. A register-port reset is handed to the
  // host, which must drop its request with it.
  task automatic core_reset(int edges);
    #(core_period_ns * 0.1 * real'(random_range(RNG_RESET, 1, 8)));
    rst_core_n = 1'b0;
    repeat (edges + 1) @(posedge clk_core);
    #(core_period_ns * 0.1 * real'(random_range(RNG_RESET, 1, 8)));
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    need_config = 1'b1;
  endtask

  initial begin : reset_side
    wait (resets_on);
    forever begin
      @(posedge clk_core);
      if (resets_on && random_below(RNG_RESET, reset_interval) == 0) begin
        case (random_below(RNG_RESET, 3))
          0: begin
            core_resets++;
            core_reset(random_range(RNG_RESET, core_reset_minimum(), 40));
          end
          1: begin
            reg_resets++;
            reg_reset_request = random_range(RNG_RESET, 4, 12);
            wait (reg_reset_request == 0);
          end
          default: begin
            both_resets++;
            reg_reset_request = random_range(RNG_RESET, 4, 12);
            repeat (random_below(RNG_RESET, 6)) @(posedge clk_core);
            core_reset(random_range(RNG_RESET, core_reset_minimum(), 24));
            wait (reg_reset_request == 0);
          end
        endcase
        repeat (random_range(RNG_RESET, 0, 200)) @(posedge clk_core);
      end
    end
  end

  // REGISTER HOST
  bit access_abandoned;

  // Every wait of the host goes through one edge here, so a register-port reset can land at any point of an
  // access. The request drops with the reset, and the access is abandoned.
  task automatic reg_tick();
    int length;
    @(posedge clk_reg);
    if (reg_reset_request > 0) begin
      length = reg_reset_request;
      reg_req <= 1'b0;
      rst_reg_n <= 1'b0;
      access_abandoned = 1'b1;
      repeat (length) @(posedge clk_reg);
      rst_reg_n <= 1'b1;
      reg_reset_request = 0;
    end
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    access_abandoned = 1'b0;
    done = 1'b0;
    read_data = '0;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do
      reg_tick();
    while (!access_abandoned && reg_ack !== 1'b1);
    if (access_abandoned) begin
      accesses_abandoned++;
      return;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do
      reg_tick();
    while (!access_abandoned && reg_ack !== 1'b0);
    done = 1'b1;
    if (write)
      reg_writes++;
    else
      reg_reads++;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_read(logic [11:0] address);
    logic [31:0] value;
    bit done;
    reg_access(1'b0, address, '0, value, done);
    if (done && address == STATUS) begin
      if (int'(value[7:0]) > max_status_inflight)
        max_status_inflight = int'(value[7:0]);
      if (int'(value[12:8]) > max_status_entries)
        max_status_entries = int'(value[12:8]);
    end
  endtask

  // Repeats reads until one completes, so an access abandoned before it has surely ended in the core.
  task automatic reg_settle();
    logic [31:0] value;
    bit done;
    do
      reg_access(1'b0, STATUS, '0, value, done);
    while (!done);
  endtask

  task automatic reg_idle(int edges);
    repeat (edges)
      reg_tick();
  endtask

  task automatic configure();
    need_config = 1'b0;
    for (int i = 0; i < 8; i++) begin
      reg_write(BASE0 + 12'(2 * i), base_shadow[i][31:0]);
      reg_write(BASE0 + 12'(2 * i + 1), {16'd0, base_shadow[i][47:32]});
    end
    for (int m = 0; m < 4; m++)
      reg_write(SHIFT0 + 12'(m), {24'd0, shift_shadow[m]});
    reg_write(CTRL, 32'd1);
  endtask

  // A core reset clears the enable bit, so a host that waits for the block to drain configures it again first.
  task automatic configure_after_reset();
    if (need_config)
      configure();
  endtask

  // A slice-7 write commits the staging word, so the material must have no hit in flight until the commit is
  // surely done.
  task automatic weight_word(int word);
    for (int slice = 0; slice < 8; slice++)
      reg_write(12'(8 * word + slice), random_word(RNG_HOST));
  endtask

  task automatic weight_reload(int material);
    int guard;
    material_held[material] = 1'b1;
    guard = 0;
    while ((inflight[material] != 0 || (hit_valid === 1'b1 && hit_data[15:14] == 2'(material))) && guard < 20000) begin
      configure_after_reset();
      reg_tick();
      guard++;
    end
    if (guard >= 20000)
      $fatal(1, "random traffic: material %0d never drained for a weight reload (%0d in flight)", material,
             inflight[material]);
    weight_word(16 * material + random_below(RNG_HOST, 12));
    reg_settle();
    material_held[material] = 1'b0;
    weight_reloads++;
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((total_inflight() != 0 || fill_jobs.size() != 0) && guard < 40000) begin
      configure_after_reset();
      reg_tick();
      guard++;
    end
    if (guard >= 40000)
      $fatal(1, "random traffic: the block did not drain (%0d hits in flight)", total_inflight());
  endtask

  // Bases change only with the block idle and are then invalidated. Outside that, a base write repeats the
  // value in force, so the write is refused or is a no-op, and the shadow stays exact.
  task automatic idle_phase();
    reg_write(CTRL, 32'd0);
    reg_idle(2);
    wait_drained();
    for (int i = 0; i < 8; i++) begin
      base_shadow[i] = random_base(RNG_HOST);
      reg_write(BASE0 + 12'(2 * i), base_shadow[i][31:0]);
      reg_write(BASE0 + 12'(2 * i + 1), {16'd0, base_shadow[i][47:32]});
    end
    spurious_beat_request = 1'b1;
    reg_idle(4);
    reg_read(ERROR);
    reg_write(ERROR, 32'd3);
    reg_write(CTRL, 32'd2);
    reg_write(CTRL, 32'd1);
    idle_phases++;
  endtask

  task automatic host_step();
    int pick;
    int index;
    if (need_config) begin
      configure();
      return;
    end

    pick = random_below(RNG_HOST, 100);
    if (pick < 30) begin
      case (random_below(RNG_HOST, 4))
        0: reg_read(12'(random_below(RNG_HOST, 512)));
        1: reg_read(STATUS);
        2: reg_read(12'h800 + 12'(random_below(RNG_HOST, 32)));
        default: reg_read(12'(random_word(RNG_HOST)));
      endcase
    end else if (pick < 38) begin
      index = random_below(RNG_HOST, 4);
      shift_shadow[index] = 8'(random_word(RNG_HOST));
      reg_write(SHIFT0 + 12'(index), {24'd0, shift_shadow[index]});
    end else if (pick < 45) begin
      reg_write(12'(8 * random_below(RNG_HOST, 64) + random_below(RNG_HOST, 7)), random_word(RNG_HOST));
    end else if (pick < 55) begin
      weight_reload(random_below(RNG_HOST, 4));
    end else if (pick < 60) begin
      reg_write(ERROR, 32'(random_below(RNG_HOST, 4)));
    end else if (pick < 65) begin
      index = random_below(RNG_HOST, 8);
      reg_write(BASE0 + 12'(2 * index), base_shadow[index][31:0]);
    end else if (pick < 67) begin
      // Invalidate while busy, refused
      reg_write(CTRL, 32'd3);
    end else if (pick < 70) begin
      enable_clears++;
      reg_write(CTRL, 32'd0);
      reg_idle(random_range(RNG_HOST, 1, 100));
      reg_write(CTRL, 32'd1);
    end else if (pick < 72) begin
      idle_phase();
    end else if (pick < 74) begin
      reg_write(12'h820 + 12'(random_below(RNG_HOST, 2016)), random_word(RNG_HOST));
    end else begin
      reg_idle(random_range(RNG_HOST, 1, 20));
    end
  endtask

  initial begin : host
    wait (rst_reg_n === 1'b1);
    reg_idle(2);

    // Weights of every material, then the configuration
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 12; i++)
        weight_word(16 * m + i);
    configure();

    forever
      host_step();
  end

  // MAIN
  initial begin : main
    longint drain_guard;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("reset_interval=%d", reset_interval));
    reg_phase_ns = 1.0 + 0.25 * real'(seed % 13) + 0.001;
    for (int i = 0; i < 5; i++)
      rng_state[i] = 64'h9E37_79B9_7F4A_7C15 * 64'(16 * seed + i + 3) ^ 64'h6A09_E667_F3BC_C908;
    for (int m = 0; m < 4; m++) begin
      inflight[m] = 0;
      shift_shadow[m] = 8'(random_word(RNG_HOST));
    end
    for (int i = 0; i < 8; i++)
      base_shadow[i] = random_base(RNG_HOST);
    new_phase();
    $display("random traffic, seed %0d, %0d core cycles, resets every %0d cycles on average, register clock phase %0.3f ns",
             seed, traffic_cycles, reset_interval, reg_phase_ns);

    fork
      forever begin
        #(core_period_ns - 0.471) clk_core = 1'b1;
        #(0.471) clk_core = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
      end
    join_none

    // Power-on reset of both domains, each at its minimum length or a little more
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

    traffic_on = 1'b1;
    wait (cycle > 20000);
    resets_on = 1'b1;
    wait (cycle > traffic_cycles);

    // Drain with every stall off
    traffic_on = 1'b0;
    resets_on = 1'b0;
    wait (reg_reset_request == 0 && rst_core_n === 1'b1);
    drain_guard = cycle + 200000;
    wait ((hit_valid !== 1'b1 && total_inflight() == 0 && fill_jobs.size() == 0) || cycle > drain_guard);
    if (cycle > drain_guard)
      $fatal(1, "random traffic: the block did not drain (%0d hits in flight)", total_inflight());
    repeat (20) @(posedge clk_core);

    $display("hits accepted %0d (hot %0d, spread %0d, set conflicts %0d, tile pool %0d), joining a pending tile %0d",
             hits_accepted, mode_hits[0], mode_hits[1], mode_hits[2], mode_hits[3], hits_joining);
    $display("requests %0d, fill beats %0d, results %0d", requests_out, beats_in, results_out);
    $display("most in flight %0d (STATUS %0d), most requests outstanding %0d (STATUS entries %0d)",
             max_inflight, max_status_inflight, max_outstanding, max_status_entries);
    $display("hit stalls: %0d cycles with 128 in flight, %0d cycles with fewer; hit_ready fell %0d times with fewer than 127 in flight (%0d enable clears, %0d idle phases)",
             full_stall_cycles, retry_stall_cycles, ready_drops, enable_clears, idle_phases);
    $display("resets: %0d core, %0d register port, %0d both; accesses %0d reads, %0d writes, %0d abandoned",
             core_resets, reg_resets, both_resets, reg_reads, reg_writes, accesses_abandoned);
    $display("weight reloads %0d, idle phases %0d, beats with no request %0d, core cycles %0d",
             weight_reloads, idle_phases, spurious_beats, cycle);
    $display("RANDOM DONE");
    $finish;
  end

endmodule
