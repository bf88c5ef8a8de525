// Unit testbench of the register port across its two clocks, with resets of each side.
`timescale 1ns/1ps
module reg_port_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // The power-up run starts from a random state, with the register clock at a random phase of the core clock.
  bit  power_up = $test$plusargs("power_up");
  real reg_phase = 1.3;

  always #0.4715 clk_core = ~clk_core;

  initial begin
    if (power_up) begin
      reg_phase = $urandom_range(4999) / 1000.0;
    end
    #(reg_phase);
    forever #2.5 clk_reg = ~clk_reg;
  end

  logic reset_core;
  logic reset_reg;
  logic reset_reg_core;

  reset_sync u_rst_core (.clk(clk_core), .rst_n(rst_core_n), .reset(reset_core));
  reset_sync u_rst_reg (.clk(clk_reg), .rst_n(rst_reg_n), .reset(reset_reg));
  reset_sync u_rst_reg_core (.clk(clk_core), .rst_n(rst_reg_n), .reset(reset_reg_core));

  // DESIGN

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         port_req;
  logic         port_we;
  logic [11:0]  port_addr;
  logic [31:0]  port_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         cfg_enable;
  logic         cfg_invalidate;
  logic [383:0] cfg_base;
  logic [31:0]  cfg_shift;
  logic [7:0]   stat_inflight = '0;
  logic [4:0]   stat_entries = '0;
  logic         fill_error = 1'b0;
  logic         wst_req;
  logic         wst_we;
  logic [5:0]   wst_word;
  logic [255:0] wst_wdata;
  logic         wst_done = 1'b0;
  logic [255:0] wst_rdata = '0;

  reg_port u_reg_port (
    .clk(clk_reg), .reset(reset_reg),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .port_req, .port_we, .port_addr, .port_wdata, .core_ack, .core_rdata
  );

  reg_file #(.MACS(32)) u_reg_file (
    .clk(clk_core), .reset(reset_core), .port_reset(reset_reg_core),
    .port_req, .port_we, .port_addr, .port_wdata, .core_ack, .core_rdata,
    .cfg_enable, .cfg_invalidate, .cfg_base, .cfg_shift,
    .stat_inflight, .stat_entries, .fill_error,
    .wst_req, .wst_we, .wst_word, .wst_wdata, .wst_done, .wst_rdata
  );

  int errors = 0;

  // WEIGHT STORE
  // Answers one to four cycles after a request, as the array does when its
  // decoder is busy. Every commit must carry the word the host loaded.

  logic [255:0] store [64];
  logic [255:0] loaded [64];
  bit           checked [64] = '{default: 1'b0};
  int           commits = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (wst_req && !reset_core) begin
        repeat ($urandom % 4) @(posedge clk_core);
        #0.1;
        if (wst_req) begin
          if (wst_we) begin
            store[wst_word] = wst_wdata;
            commits++;
            if (checked[wst_word] && wst_wdata !== loaded[wst_word]) begin
              $display("BENCH FAIL commit of word %0d carries %h", wst_word, wst_wdata);
              errors++;
            end
          end
          wst_rdata = store[wst_word];
          wst_done = 1'b1;
          @(posedge clk_core);
          #0.1;
          wst_done = 1'b0;
          wst_rdata = 'x;
        end
      end
    end
  end

  // HANDSHAKE RULES

  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  int   core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  // The rules hold from the first release of the register-port reset, before which reg_ack may start at any value.
  bit reg_released = 1'b0;

  always @(posedge rst_reg_n) begin
    reg_released <= 1'b1;
  end

  always @(posedge clk_reg) begin
    if (reg_released && reg_ack && !ack_before && !req_before) begin
      $display("BENCH FAIL reg_ack rose without reg_req at %0t", $time);
      errors++;
    end
    if (reg_released && !reg_ack && ack_before && req_before) begin
      $display("BENCH FAIL reg_ack fell while reg_req was high at %0t", $time);
      errors++;
    end
    ack_before <= reg_ack;
    req_before <= reg_req;
  end

  // HOST

  bit abandon = 1'b0;

  // One access. Returns 0 when a reset of the register side cut it off.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit complete);
    int wait_cycles;
    @(negedge clk_reg);
    while (reg_ack) begin
      @(negedge clk_reg);
    end
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    complete = 1'b0;
    while (!abandon) begin
      @(negedge clk_reg);
      wait_cycles++;
      if (reg_ack) begin
        complete = 1'b1;
        break;
      end
      if (wait_cycles > 200) begin
        $display("BENCH FAIL access to %h hangs", addr);
        errors++;
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // Repeats an access until it completes.
  task automatic access_done(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    bit complete;
    do begin
      access(write, addr, data, rdata, complete);
      wait (!abandon);
    end while (!complete);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    access_done(1'b1, addr, data, rdata);
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    access_done(1'b0, addr, '0, rdata);
    if (rdata !== expected) begin
      $display("BENCH FAIL %s at %h reads %h, expected %h", name, addr, rdata, expected);
      errors++;
    end
  endtask

  task automatic load_word(input int word, input logic [255:0] value);
    loaded[word] = value;
    for (int s = 0; s < 7; s++) begin
      write_reg(12'(8 * word + s), value[32*s +: 32]);
    end
    checked[word] = 1'b1;
    write_reg(12'(8 * word + 7), value[255:224]);
  endtask

  task automatic check_word(input int word);
    for (int s = 0; s < 8; s++) begin
      check_reg(12'(8 * word + s), loaded[word][32*s +: 32], "weight");
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // RESETS

  task automatic reset_core_for(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_reg_for(input int cycles);
    @(negedge clk_reg);
    abandon = 1'b1;
    rst_reg_n = 1'b0;
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    abandon = 1'b0;
  endtask

  // POWER-UP
  // Both resets are held for exactly their minimum lengths from time 0, or in one run of four the core reset is
  // held longer, so that the register side leaves reset while the core is still in it. Until the host first raises reg_req, the
  // core must take no command and raise no acknowledge, and reg_ack must stay low once the port's reset has been
  // released. Every command that the core takes later must be the one the host holds.

  bit core_released = 1'b0;
  bit host_started = 1'b0;

  always @(posedge rst_core_n) begin
    core_released <= 1'b1;
  end

  always @(posedge reg_req) begin
    host_started <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (power_up && core_released && !host_started && (u_reg_file.command_valid || core_ack || wst_req)) begin
      $display("BENCH FAIL core took a command before the first access at %0t", $time);
      errors++;
    end
    if (power_up && core_released && host_started && u_reg_file.command_valid) begin
      if (!reg_req || u_reg_file.command_addr !== reg_addr || u_reg_file.command_we !== reg_we) begin
        $display("BENCH FAIL core took address %h while the host holds %h at %0t", u_reg_file.command_addr,
                 reg_addr, $time);
        errors++;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (power_up && reg_released && !host_started && reg_ack) begin
      $display("BENCH FAIL reg_ack high before the first access at %0t", $time);
      errors++;
    end
  end

  task automatic power_up_run();
    int core_low;
    int delay;

    core_low = ($urandom % 4 == 0) ? 8 + $urandom_range(60) : 8;

    // The design's assertions wait for the registers to leave their random state.
    $assertoff(0, u_reg_port);
    $assertoff(0, u_reg_file);
    fork
      begin
        repeat (core_low) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk_reg);
    $asserton(0, u_reg_port);
    $asserton(0, u_reg_file);
    @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;

    // The first access starts in the first register cycle after the release, or up to 40 cycles later, and may
    // find the core still in reset.
    delay = ($urandom % 2 == 0) ? 0 : $urandom_range(40);
    repeat (delay) @(negedge clk_reg);
    if (cfg_enable !== 1'b0 || cfg_shift !== '0 || cfg_base !== '0) begin
      $display("BENCH FAIL control registers changed before the first access");
      errors++;
    end
    check_reg(12'h800, 32'd0, "CTRL after power-up");
    write_reg(12'h805, 32'h0000_005a);
    check_reg(12'h805, 32'h0000_005a, "SHIFT after power-up");
    check_reg(12'h803, 32'd32, "CONFIG after power-up");
    load_word(5, random_word());
    check_word(5);
    $display("power-up: register clock phase %0.3f ns, core reset %0d cycles, first access after %0d cycles", reg_phase,
             core_low, delay);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // SEQUENCE

  bit traffic_done = 1'b0;
  int resets_core = 0;
  int resets_reg = 0;

  initial begin
    if (power_up) begin
      power_up_run();
      finish_run();
    end

    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);

    // Register map after reset.
    check_reg(12'h800, 32'd0, "CTRL");
    check_reg(12'h802, 32'd0, "ERROR");
    check_reg(12'h803, 32'd32, "CONFIG");
    check_reg(12'h804, 32'd0, "SHIFT");
    check_reg(12'h813, 32'd0, "BASE_HI");
    check_reg(12'h7ff, 32'd0, "unused");

    // Ordinary writes and reads.
    write_reg(12'h805, 32'hffff_ff3c);
    check_reg(12'h805, 32'h0000_003c, "SHIFT");
    if (cfg_shift[15:8] !== 8'h3c) begin
      $display("BENCH FAIL cfg_shift %h", cfg_shift);
      errors++;
    end
    write_reg(12'h816, 32'hdead_beef);
    write_reg(12'h817, 32'hffff_1234);
    check_reg(12'h816, 32'hdead_beef, "BASE_LO");
    check_reg(12'h817, 32'h0000_1234, "BASE_HI");
    if (cfg_base[48*3 +: 48] !== 48'h1234_dead_beef) begin
      $display("BENCH FAIL cfg_base %h", cfg_base[48*3 +: 48]);
      errors++;
    end
    stat_inflight = 8'd37;
    stat_entries = 5'd19;
    check_reg(12'h801, {19'd0, 5'd19, 8'd37}, "STATUS");

    // Idle rule: base write and invalidate refused with hits in flight or
    // while enabled; the enable bit of that CTRL write still applies.
    write_reg(12'h810, 32'h1111_1111);
    check_reg(12'h810, 32'd0, "refused BASE_LO");
    check_reg(12'h802, 32'd2, "ERROR.refused");
    write_reg(12'h802, 32'd2);
    check_reg(12'h802, 32'd0, "ERROR after clear");
    stat_inflight = 8'd0;
    write_reg(12'h800, 32'd1);
    check_reg(12'h800, 32'd1, "CTRL.enable");
    write_reg(12'h800, 32'd2);
    check_reg(12'h802, 32'd2, "ERROR.refused while enabled");
    check_reg(12'h800, 32'd0, "CTRL after refused invalidate");
    write_reg(12'h802, 32'd3);
    fork
      begin
        write_reg(12'h800, 32'd3);
      end
      begin
        wait (cfg_invalidate);
        @(posedge clk_core);
        #0.1;
        if (cfg_invalidate) begin
          $display("BENCH FAIL invalidate longer than a cycle");
          errors++;
        end
      end
    join
    check_reg(12'h800, 32'd1, "CTRL after invalidate");
    check_reg(12'h802, 32'd0, "ERROR after accepted invalidate");

    // Fill error is sticky and write-1-to-clear.
    @(negedge clk_core);
    fill_error = 1'b1;
    @(negedge clk_core);
    fill_error = 1'b0;
    check_reg(12'h802, 32'd1, "ERROR.fill");
    write_reg(12'h802, 32'd2);
    check_reg(12'h802, 32'd1, "ERROR.fill kept");
    write_reg(12'h802, 32'd1);
    check_reg(12'h802, 32'd0, "ERROR.fill cleared");

    // Weight words through the staging word.
    for (int w = 0; w < 8; w++) begin
      load_word(w, random_word());
    end
    for (int w = 0; w < 8; w++) begin
      check_word(w);
    end

    // A core reset clears the control registers and keeps the weights.
    write_reg(12'h806, 32'h77);
    reset_core_for(8);
    repeat (6) @(negedge clk_core);
    check_reg(12'h800, 32'd0, "CTRL after core reset");
    check_reg(12'h806, 32'd0, "SHIFT after core reset");
    check_reg(12'h816, 32'd0, "BASE after core reset");
    check_word(3);

    // Weight loads with resets of either side at random points.
    traffic_done = 1'b0;
    fork
      begin
        for (int w = 8; w < 64; w++) begin
          load_word(w, random_word());
        end
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          repeat (5 + $urandom % 60) @(negedge clk_core);
          if (!traffic_done) begin
            if ($urandom % 3 == 0) begin
              reset_reg_for(4 + $urandom % 3);
              resets_reg++;
            end else if ($urandom % 2 == 0) begin
              reset_core_for(8 + $urandom % 8);
              resets_core++;
            end else begin
              fork
                reset_core_for(8 + $urandom % 12);
                reset_reg_for(4 + $urandom % 4);
              join
              resets_core++;
              resets_reg++;
            end
          end
        end
      end
    join
    repeat (10) @(negedge clk_reg);
    for (int w = 0; w < 64; w++) begin
      if (store[w] !== loaded[w]) begin
        $display("BENCH FAIL store word %0d is %h", w, store[w]);
        errors++;
      end
    end
    check_word(61);
    $display("%0d commits, %0d core resets, %0d port resets", commits, resets_core, resets_reg);
    finish_run();
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
