// Unit testbench of the blend against the exact bilinear formula.
`timescale 1ns/1ps
module interp_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         tap_valid = 1'b0;
  logic         tap_grid = 1'b0;
  logic [6:0]   tap_slot = '0;
  logic [1:0]   tap_material = '0;
  logic [3:0]   tap_frac = '0;
  logic [255:0] tap_data = '0;
  logic         feat_valid;
  logic [6:0]   feat_slot;
  logic [1:0]   feat_material;
  logic [127:0] feat_x;

  interp dut (.*);

  always #0.5 clk = ~clk;

  logic [127:0] expected [128];
  logic [1:0]   expected_material [128];
  int           queue_slot [$];
  int           errors = 0;
  int           results = 0;

  function automatic logic [63:0] blend(input logic [255:0] taps, input logic [3:0] frac);
    int fu;
    int fv;
    int s;
    logic [63:0] x;
    fu = frac[1:0];
    fv = frac[3:2];
    for (int f = 0; f < 8; f++) begin
      s = (4 - fu) * (4 - fv) * $signed(taps[8*f +: 8])
        + fu * (4 - fv) * $signed(taps[64 + 8*f +: 8])
        + (4 - fu) * fv * $signed(taps[128 + 8*f +: 8])
        + fu * fv * $signed(taps[192 + 8*f +: 8]);
      s = (s + 8) >>> 4;
      if (s < -128 || s > 127) begin
        $display("BENCH FAIL reference out of range");
      end
      x[8*f +: 8] = s[7:0];
    end
    return x;
  endfunction

  function automatic logic [255:0] random_taps(input int style);
    logic [255:0] taps;
    for (int i = 0; i < 8; i++) begin
      taps[32*i +: 32] = $urandom;
    end
    if (style == 1) begin
      taps = {32{8'h80}};
    end
    if (style == 2) begin
      taps = {32{8'h7f}};
    end
    return taps;
  endfunction

  task automatic send_grid(input int slot, input bit grid, input logic [1:0] m, input logic [255:0] taps, input logic [3:0] frac);
    @(negedge clk);
    tap_valid = 1'b1;
    tap_grid = grid;
    tap_slot = slot[6:0];
    tap_material = m;
    tap_frac = frac;
    tap_data = taps;
    @(negedge clk);
    tap_valid = 1'b0;
  endtask

  task automatic send_hit(input int slot, input int gap, input int style);
    logic [255:0] fine;
    logic [255:0] coarse;
    logic [3:0] fine_frac;
    logic [3:0] coarse_frac;
    logic [1:0] m;
    fine = random_taps(style);
    coarse = random_taps(style);
    fine_frac = 4'($urandom);
    coarse_frac = 4'($urandom);
    m = 2'($urandom);
    expected[slot] = {blend(coarse, coarse_frac), blend(fine, fine_frac)};
    expected_material[slot] = m;
    queue_slot.push_back(slot);
    // The two grids go out back to back, or with a gap between them.
    send_grid(slot, 1'b0, m, fine, fine_frac);
    repeat (gap) @(negedge clk);
    send_grid_after(slot, m, coarse, coarse_frac);
  endtask

  task automatic send_grid_after(input int slot, input logic [1:0] m, input logic [255:0] taps, input logic [3:0] frac);
    tap_valid = 1'b1;
    tap_grid = 1'b1;
    tap_slot = slot[6:0];
    tap_material = m;
    tap_frac = frac;
    tap_data = taps;
    @(negedge clk);
    tap_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (feat_valid) begin
      results <= results + 1;
      if (queue_slot.size() == 0 || feat_slot != 7'(queue_slot[0])) begin
        $display("BENCH FAIL unexpected slot %0d", feat_slot);
        errors <= errors + 1;
      end else begin
        if (feat_x !== expected[feat_slot] || feat_material !== expected_material[feat_slot]) begin
          $display("BENCH FAIL slot %0d got %h expected %h", feat_slot, feat_x, expected[feat_slot]);
          errors <= errors + 1;
        end
        void'(queue_slot.pop_front());
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    for (int n = 0; n < 400; n++) begin
      send_hit(n % 128, (n % 5 == 0) ? n % 3 : 0, (n < 6) ? n % 3 : 0);
      if (n % 7 == 0) begin
        repeat (n % 4) @(negedge clk);
      end
    end
    repeat (5) @(posedge clk);
    if (results != 400 || queue_slot.size() != 0) begin
      $display("BENCH FAIL %0d results for 400 hits", results);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
