// Scan shift of every chain of the stitched netlist, with chain lengths and polarities from the netlist trace.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam real HALF_PERIOD = 5.0;   // both clocks at 10 ns in shift

  // DUT PORTS
  logic          clk_core = 1'b0;
  logic          clk_reg = 1'b0;
  logic          hit_ready;
  logic          res_valid;
  logic [79:0]   res_data;
  logic          req_valid;
  logic [47:0]   req_data;
  logic          fill_ready;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  pattie_ndc dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .hit_valid  (1'b0),
    .hit_ready  (hit_ready),
    .hit_data   (64'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .req_valid  (req_valid),
    .req_ready  (1'b0),
    .req_data   (req_data),
    .fill_valid (1'b0),
    .fill_ready (fill_ready),
    .fill_data  (256'd0),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The two clocks rise together, which is the case that the lockup latch in the mixed chain must cover.
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_reg = ~clk_reg;

  // PATTERN
  // Each chain gets a marker of 1101 and its own index, then 0011 repeated, so a chain that is one bit long or
  // short, or that takes another chain's data, fails.
  function automatic logic pattern_bit(int chain, int index);
    logic [7:0] head;
    head = {4'b1101, chain[3:0]};
    if (index < 8) begin
      return head[7 - index];
    end
    return ((index - 8) % 4) >= 2;
  endfunction

  // SHIFT AND COMPARE
  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int longest;
  int total_errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // Bit c of the stream enters at rising edge c, and after edge c a chain of length L shows bit c - L + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(posedge clk_core);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain] + 1;
        if (length[chain] > 0 && index >= 0) begin
          expected = pattern_bit(chain, index) ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan_out[%0d] after edge %0d: %b, expected bit %0d of the pattern (%b)", chain, cycle,
                       scan_out[chain], index, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle + 1);
      end
    end

    // RESULTS
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("CHECK FAIL shift_%0d: no traced length, the chain was not shifted", chain);
        total_errors++;
      end else if (errors[chain] != 0) begin
        $display("CHECK FAIL shift_%0d: %0d of %0d bits wrong after %0d shifts", chain, errors[chain],
                 compared[chain], length[chain]);
        total_errors++;
      end else begin
        $display("CHECK PASS shift_%0d: %0d bits returned after %0d shifts", chain, compared[chain],
                 length[chain]);
      end
    end
    if (total_errors != 0) begin
      $error("CHECK FAIL: %0d chains fail the shift", total_errors);
    end else begin
      $display("CHECK PASS: %0d chains shift their pattern exactly", CHAINS);
    end
    $finish;
  end

endmodule
