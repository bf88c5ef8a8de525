// Unit testbench of the decoder array against a reference of the decoder arithmetic.
`timescale 1ns/1ps
module mac_array_tb #(
  parameter int MACS = 32
);

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         feat_valid = 1'b0;
  logic [6:0]   feat_slot = '0;
  logic [1:0]   feat_material = '0;
  logic [127:0] feat_x = '0;
  logic         blend_credit;
  logic [31:0]  cfg_shift = '0;
  logic         wst_req = 1'b0;
  logic         wst_we = 1'b0;
  logic [5:0]   wst_word = '0;
  logic [255:0] wst_wdata = '0;
  logic         wst_done;
  logic [255:0] wst_rdata;
  logic         dec_valid;
  logic [6:0]   dec_slot;
  logic [63:0]  dec_params;

  mac_array #(.MACS(MACS)) dut (
    .clk, .reset, .scan_en(1'b0),
    .feat_valid, .feat_slot, .feat_material, .feat_x, .blend_credit,
    .cfg_shift,
    .wst_req, .wst_we, .wst_word, .wst_wdata, .wst_done, .wst_rdata,
    .dec_valid, .dec_slot, .dec_params
  );

  always #0.5 clk = ~clk;

  // REFERENCE

  logic [255:0] store [64];
  logic [127:0] sent_x [128];
  logic [1:0]   sent_material [128];
  int           sent_cycle [128];
  logic [63:0]  expected [128];
  int           cycle = 0;
  int           errors = 0;
  int           results = 0;
  int           last_result_cycle = 0;
  int           interval_sum = 0;
  int           interval_count = 0;
  int           max_latency = 0;
  int           credits = 2;
  bit           measure = 1'b0;
  bit           phase3 = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] decode(input logic [127:0] x, input logic [1:0] m, input logic [31:0] shifts);
    logic [3:0] s1;
    logic [3:0] s2;
    int a;
    int h [16];
    int b;
    int y;
    logic [63:0] params;
    logic [255:0] word;
    s1 = shifts[8*m +: 4];
    s2 = shifts[8*m+4 +: 4];
    for (int j = 0; j < 16; j++) begin
      a = 0;
      for (int i = 0; i < 16; i++) begin
        word = store[16*m + i/2];
        a += $signed(word[8*(j + 16*(i%2)) +: 8]) * $signed(x[8*i +: 8]);
      end
      if (a < 0) begin
        a = 0;
      end
      a = a >>> s1;
      h[j] = (a > 127) ? 127 : a;
    end
    for (int k = 0; k < 8; k++) begin
      b = 0;
      for (int j = 0; j < 16; j++) begin
        word = store[16*m + 8 + j/4];
        b += $signed(word[8*(8*(j%4) + k) +: 8]) * h[j];
      end
      y = b >>> s2;
      if (y > 127) begin
        y = 127;
      end
      if (y < -128) begin
        y = -128;
      end
      params[8*k +: 8] = y[7:0];
    end
    return params;
  endfunction

  // STORE ACCESS

  task automatic store_access(input bit write, input int word, input logic [255:0] data, output logic [255:0] rdata);
    @(negedge clk);
    wst_req = 1'b1;
    wst_we = write;
    wst_word = word[5:0];
    wst_wdata = data;
    do begin
      @(posedge clk);
    end while (!wst_done);
    rdata = wst_rdata;
    @(negedge clk);
    wst_req = 1'b0;
    if (write) begin
      store[word] = data;
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // HITS

  always @(posedge clk) begin
    if (blend_credit && !reset) begin
      credits <= credits + 1;
    end
  end

  task automatic send_hit(input int slot, input logic [1:0] m, input int gap);
    logic [127:0] x;
    while (credits == 0) begin
      @(posedge clk);
    end
    repeat (gap) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      x[32*i +: 32] = $urandom;
    end
    sent_x[slot] = x;
    sent_material[slot] = m;
    expected[slot] = decode(x, m, cfg_shift);
    @(negedge clk);
    feat_valid = 1'b1;
    feat_slot = slot[6:0];
    feat_material = m;
    feat_x = x;
    credits = credits - 1;
    sent_cycle[slot] = cycle;
    @(negedge clk);
    feat_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (dec_valid) begin
      results <= results + 1;
      if (dec_slot == 7'd111 || dec_slot == 7'd112) begin
        $display("BENCH FAIL slot %0d decoded across the reset", dec_slot);
        errors <= errors + 1;
      end
      if (dec_params !== expected[dec_slot]) begin
        $display("BENCH FAIL slot %0d got %h expected %h", dec_slot, dec_params, expected[dec_slot]);
        errors <= errors + 1;
      end
      if (cycle - sent_cycle[dec_slot] > max_latency) begin
        max_latency <= cycle - sent_cycle[dec_slot];
      end
      if (measure && results >= 2) begin
        interval_sum <= interval_sum + cycle - last_result_cycle;
        interval_count <= interval_count + 1;
      end
      last_result_cycle <= cycle;
    end
  end

  // SEQUENCE

  int lone_latency;
  logic [255:0] rdata;
  logic [255:0] word;

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Weights through the store port, read back once.
    for (int w = 0; w < 64; w++) begin
      store_access(1'b1, w, random_word(), rdata);
    end
    for (int w = 0; w < 64; w += 7) begin
      store_access(1'b0, w, '0, rdata);
      if (rdata !== store[w]) begin
        $display("BENCH FAIL read-back of word %0d", w);
        errors++;
      end
    end
    cfg_shift = 32'h5a_37_64_b2;

    // Lone hit latency.
    send_hit(0, 2'd1, 0);
    wait (results == 1);
    lone_latency = max_latency;
    $display("lone hit: %0d cycles from feat_valid to dec_valid", lone_latency);

    // Sustained stream, every material, front end answering a credit in 7 cycles.
    measure = 1'b1;
    for (int n = 1; n < 61; n++) begin
      send_hit(n, n[1:0], 7);
    end
    wait (results == 61);
    $display("sustained: %0d cycles for %0d hits", interval_sum, interval_count);
    if (interval_sum > interval_count * (384 / MACS)) begin
      $display("BENCH FAIL sustained interval above %0d cycles", 384 / MACS);
      errors++;
    end
    measure = 1'b0;

    // Register accesses under traffic: material 3 is rewritten and read
    // while hits of materials 0 to 2 decode.
    phase3 = 1'b1;
    for (int w = 48; w < 60; w++) begin
      word = random_word();
      store_access(1'b1, w, word, rdata);
      store_access(1'b0, w, '0, rdata);
      if (rdata !== word) begin
        $display("BENCH FAIL read-back of word %0d under traffic", w);
        errors++;
      end
      repeat (w % 5) @(posedge clk);
    end
    wait (results == 101);

    // Hits of the rewritten material.
    for (int n = 101; n < 111; n++) begin
      send_hit(n, 2'd3, n % 4);
    end
    wait (results == 111);
    repeat (30) @(posedge clk);

    // Reset with two hits in the array: they are dropped, the weights stay.
    send_hit(111, 2'd0, 0);
    send_hit(112, 2'd2, 0);
    repeat (9) @(posedge clk);
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    credits = 2;
    for (int n = 113; n < 121; n++) begin
      send_hit(n, n[1:0], 0);
    end
    wait (results == 119);
    repeat (30) @(posedge clk);

    if (results != 119) begin
      $display("BENCH FAIL %0d results, expected 111 before the reset and 8 after", results);
      errors++;
    end
    if (credits != 2) begin
      $display("BENCH FAIL %0d credits at the end", credits);
      errors++;
    end
    $display("FIGURE macs %0d", MACS);
    $display("FIGURE lone_latency_cycles %0d", lone_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (phase3);
    for (int n = 61; n < 101; n++) begin
      send_hit(n, 2'(n % 3), 0);
    end
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
