// Unit testbench of the clock gate through scan shift, capture and enable glitches.
`timescale 1ns/1ps
module clock_gate_tb;

  localparam real HALF = 5.0;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;
  int pulses = 0;
  int held = 0;

  task automatic fail(input string what);
    if (errors < 5) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    end
    errors++;
  endtask

  // GLITCH MONITOR
  // Stimulus never changes on a clock edge, so a gated clock edge off the clock's own edges is a glitch.
  always @(gated_clk) begin
    if ($realtime > 0.0 && $realtime - HALF * $floor($realtime / HALF + 0.5) != 0.0) begin
      fail($sformatf("gated clock moved to %b between clock edges", gated_clk));
    end
  end

  // PHASE CHECKS
  // The gate must pass the whole high phase that follows a low phase ending with enable or test_enable high, and
  // nothing else.
  logic open_expected;

  initial begin
    forever begin
      @(negedge clk);
      #(HALF - 0.3);
      open_expected = enable | test_enable;
      if (gated_clk !== 1'b0) fail("gated clock high in the low phase");
      @(posedge clk);
      #0.3;
      if (gated_clk !== open_expected) fail($sformatf("gated clock %b after the rising edge, expected %b", gated_clk, open_expected));
      #(HALF - 0.6);
      if (gated_clk !== open_expected) fail($sformatf("gated clock %b at the end of the high phase, expected %b", gated_clk, open_expected));
      if (open_expected) pulses++;
      else held++;
    end
  end

  // STIMULUS
  // at(phase, offset) waits for a clock edge of the given level and then offset ns into that phase.
  task automatic at(input logic high, input real offset);
    if (high) @(posedge clk);
    else @(negedge clk);
    #(offset);
  endtask

  initial begin
    // shift with the gate closed by its own enable
    at(1'b0, 1.0);
    test_enable = 1'b1;
    repeat (4) @(posedge clk);

    // shift to capture, scan_en falling in the high phase of the last shift pulse
    at(1'b1, 2.0);
    test_enable = 1'b0;
    at(1'b1, 4.0);

    // scan_en falling early in the low phase before the capture edge
    at(1'b0, 1.0);
    test_enable = 1'b1;
    at(1'b1, 1.0);
    at(1'b0, 1.0);
    test_enable = 1'b0;

    // capture with the enable set
    at(1'b0, 2.0);
    enable = 1'b1;
    at(1'b1, 3.0);
    enable = 1'b0;

    // capture to shift, scan_en rising in the high phase of a closed capture cycle
    at(1'b1, 2.0);
    test_enable = 1'b1;
    at(1'b1, 2.0);
    test_enable = 1'b0;

    // a slot marked for one cycle, with enable set and cleared in one cycle
    at(1'b1, 1.0);
    enable = 1'b1;
    at(1'b1, 1.0);
    enable = 1'b0;

    // enable glitches in the high phase, on a closed and on an open gate
    at(1'b1, 1.0);
    enable = 1'b1;
    #1.0;
    enable = 1'b0;
    at(1'b0, 4.0);
    enable = 1'b1;
    at(1'b1, 1.0);
    enable = 1'b0;
    #1.0;
    enable = 1'b1;
    #1.0;
    enable = 1'b0;

    // random changes inside each phase, up to two a phase, never on an edge
    for (int phase = 0; phase < 4000; phase++) begin
      at(phase[0], 0.5 + 0.25 * $urandom_range(0, 7));
      if ($urandom_range(0, 2) == 0) enable = ~enable;
      if ($urandom_range(0, 5) == 0) test_enable = ~test_enable;
      if ($urandom_range(0, 3) == 0) begin
        #0.5;
        enable = ~enable;
      end
    end

    enable = 1'b0;
    test_enable = 1'b0;
    repeat (2) @(posedge clk);
    $display("- %0d cycles passed, %0d held", pulses, held);
    if (pulses < 100 || held < 100) begin
      $display("BENCH FAIL too few passed or held cycles");
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
