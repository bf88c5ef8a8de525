// Four-state check that no control output is unknown once the resets have acted.
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF = 0.4715;
  localparam real REG_HALF = 2.5;
  localparam int CORE_RESET_CYCLES = 8;   // minimum lengths of the interface note
  localparam int REG_RESET_CYCLES = 4;
  localparam int ACTED_EDGE = 3;          // edge after the fall from which the ports are closed
  localparam int CORE_CYCLES = 400;
  localparam int FILL_LATENCY = 20;

  // DUT PORTS
  logic          clk_core = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          hit_valid = 1'b0;
  logic          hit_ready;
  logic [63:0]   hit_data = '0;
  logic          res_valid;
  logic          res_ready = 1'b0;
  logic [79:0]   res_data;
  logic          req_valid;
  logic          req_ready = 1'b0;
  logic [47:0]   req_data;
  logic          fill_valid = 1'b0;
  logic          fill_ready;
  logic [255:0]  fill_data = '0;
  logic          reg_req = 1'b0;
  logic          reg_ack;
  logic          reg_we = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic [31:0]   reg_rdata;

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
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   ()
  );

  // CLOCKS
  // The register clock starts 1.3 ns late, so its edges fall at every phase of the core clock.
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // RESETS
  // Both are low from time 0, and each rises on a falling edge of its clock after its minimum length.
  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_reg) reg_edges++;

  initial begin
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    wait (reg_edges == REG_RESET_CYCLES);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  end

  // ASSERTIONS
  // The design's assertions are disabled by its synchronized reset, which is unknown until the second edge, so
  // they are held off until edge 3 of the core clock.
  initial begin
    $assertoff(0, dut);
    wait (core_edges == ACTED_EDGE);
    $asserton(0, dut);
  end

  // UNKNOWN OUTPUTS
  // Each edge's result is read at the next falling edge, from edge 3 of the reset on.
  int core_unknown = 0;
  int reg_unknown = 0;
  int core_checked = 0;
  int reg_checked = 0;

  always @(negedge clk_core) begin
    if (core_edges >= ACTED_EDGE) begin
      core_checked++;
      if ($isunknown({hit_ready, res_valid, req_valid, fill_ready})) begin
        if (core_unknown < 5) begin
          $display("after clk_core edge %0d: hit_ready %b res_valid %b req_valid %b fill_ready %b", core_edges,
                   hit_ready, res_valid, req_valid, fill_ready);
        end
        core_unknown++;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= ACTED_EDGE) begin
      reg_checked++;
      if ($isunknown(reg_ack)) begin
        if (reg_unknown < 5) begin
          $display("after clk_reg edge %0d: reg_ack %b", reg_edges, reg_ack);
        end
        reg_unknown++;
      end
    end
  end

  // CORE PORT TRAFFIC
  // Hits are offered from the start and taken once the enable is written, result and request back-pressure is
  // random, and each request is answered with four beats of random data.
  // Every draw comes from one seed, so the traffic is the same in each simulator and on each netlist.
  int seed = 1;

  function automatic int unsigned draw();
    return $random(seed);
  endfunction

  int hits_taken = 0;
  int results_taken = 0;
  int requests_taken = 0;
  int beats_taken = 0;
  int fill_due [$];

  always @(posedge clk_core) begin
    if (rst_core_n && hit_valid && hit_ready === 1'b1) hits_taken++;
    if (rst_core_n && res_valid === 1'b1 && res_ready) results_taken++;
    if (rst_core_n && req_valid === 1'b1 && req_ready) begin
      requests_taken++;
      fill_due.push_back(core_edges + FILL_LATENCY);
    end
    if (rst_core_n && fill_valid && fill_ready === 1'b1) beats_taken++;
  end

  always @(negedge clk_core) begin
    res_ready <= (draw() % 4) != 0;
    req_ready <= (draw() % 3) != 0;
    if (!hit_valid || hit_ready === 1'b1) begin
      hit_valid <= core_edges > CORE_RESET_CYCLES && (draw() % 8) == 0 && hits_taken < 6;
      hit_data <= {draw(), draw()};
    end
    if (!fill_valid || fill_ready === 1'b1) begin
      if (fill_due.size() != 0 && fill_due[0] <= core_edges && beats_taken < 4 * requests_taken) begin
        fill_valid <= 1'b1;
        for (int word = 0; word < 8; word++) fill_data[32 * word +: 32] <= draw();
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (fill_valid && fill_ready === 1'b1 && beats_taken % 4 == 3 && fill_due.size() != 0) begin
      void'(fill_due.pop_front());
    end
  end

  // REGISTER PORT TRAFFIC
  int accesses_done = 0;

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    accesses_done++;
  endtask

  initial begin
    wait (rst_core_n && rst_reg_n);
    repeat (4) @(negedge clk_reg);
    reg_access(1'b0, 12'h803, 32'd0);
    reg_access(1'b1, 12'h804, 32'h0000_0021);
    reg_access(1'b1, 12'h800, 32'd1);
    reg_access(1'b0, 12'h801, 32'd0);
    reg_access(1'b0, 12'h802, 32'd0);
  end

  // RESULTS
  initial begin
    repeat (CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    $display("traffic: %0d hits, %0d requests, %0d fill beats, %0d results, %0d register accesses", hits_taken,
             requests_taken, beats_taken, results_taken, accesses_done);
    if (core_unknown != 0) begin
      $display("CHECK FAIL core_outputs: unknown after %0d of %0d clk_core edges", core_unknown, core_checked);
    end else begin
      $display("CHECK PASS core_outputs: known after all %0d clk_core edges from edge %0d", core_checked,
               ACTED_EDGE);
    end
    if (reg_unknown != 0) begin
      $display("CHECK FAIL reg_ack: unknown after %0d of %0d clk_reg edges", reg_unknown, reg_checked);
    end else begin
      $display("CHECK PASS reg_ack: known after all %0d clk_reg edges from edge %0d", reg_checked, ACTED_EDGE);
    end

    // The check is empty unless the traffic ran, so a port that stays shut fails it.
    if (accesses_done < 5 || hits_taken == 0 || requests_taken == 0) begin
      $display("CHECK FAIL traffic: the enable write, hits or requests did not happen");
    end else begin
      $display("CHECK PASS traffic: enable written, hits accepted and requests answered");
    end
    if (core_unknown != 0 || reg_unknown != 0 || accesses_done < 5 || hits_taken == 0 || requests_taken == 0) begin
      $error("CHECK FAIL: control outputs after reset");
    end else begin
      $display("CHECK PASS: control outputs known after reset");
    end
    $finish;
  end

endmodule
