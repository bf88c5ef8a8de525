// Unit testbench of the reorder buffer: decodes out of order, results in order.
`timescale 1ns/1ps
module rob_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        dec_valid = 1'b0;
  logic [6:0]  dec_slot = '0;
  logic [63:0] dec_params = '0;
  logic        ret_rd_en;
  logic [6:0]  ret_rd_slot;
  logic [15:0] ret_rd_data;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [79:0] res_data;
  logic        retire;

  rob dut (.*, .scan_en(1'b0));

  always #0.5 clk = ~clk;

  // Record buffer: tag and material of each slot, read one cycle late.
  logic [15:0] record [128];
  logic [63:0] params [128];

  always @(posedge clk) begin
    if (ret_rd_en) begin
      ret_rd_data <= record[ret_rd_slot];
    end else begin
      ret_rd_data <= 'x;
    end
  end

  int  accepted = 0;
  int  decoded = 0;
  int  delivered = 0;
  int  retired = 0;
  int  errors = 0;
  int  ready_percent = 100;
  int  cycle = 0;
  int  first_cycle = 0;
  int  first_latency = -1;
  bit  pending [128];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (retire) begin
      retired <= retired + 1;
    end
    if (res_valid && res_ready) begin
      if (res_data !== {record[delivered % 128], params[delivered % 128]}) begin
        $display("BENCH FAIL result %0d got %h", delivered, res_data);
        errors <= errors + 1;
      end
      if (first_latency < 0) begin
        first_latency <= cycle - first_cycle;
      end
      delivered <= delivered + 1;
    end
  end

  always @(negedge clk) begin
    res_ready <= ($urandom % 100) < ready_percent;
  end

  // Decodes come in a random order among the slots accepted so far.
  task automatic decode_some(input int count, input int spread);
    int slot;
    int tries;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      dec_valid = 1'b0;
      if (accepted - decoded == 0) begin
        continue;
      end
      tries = 0;
      do begin
        slot = decoded + ($urandom % (((accepted - decoded) < spread) ? (accepted - decoded) : spread));
        tries++;
      end while (!pending[slot % 128] && tries < 50);
      if (!pending[slot % 128]) begin
        for (slot = decoded; !pending[slot % 128]; slot++) begin
        end
      end
      pending[slot % 128] = 1'b0;
      while (decoded < accepted && !pending[decoded % 128]) begin
        decoded++;
      end
      params[slot % 128] = {$urandom, $urandom};
      dec_valid = 1'b1;
      dec_slot = 7'(slot % 128);
      dec_params = params[slot % 128];
      first_cycle = cycle;
    end
    @(negedge clk);
    dec_valid = 1'b0;
  endtask

  task automatic accept(input int count);
    for (int n = 0; n < count; n++) begin
      record[accepted % 128] = 16'($urandom);
      pending[accepted % 128] = 1'b1;
      accepted++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Lone result, port always ready.
    accept(1);
    decode_some(1, 1);
    repeat (10) @(posedge clk);
    $display("lone result: %0d cycles from dec_valid to the transfer", first_latency);

    // Many in flight with back-pressure, several wraps of the slots.
    for (int round = 0; round < 12; round++) begin
      ready_percent = (round % 3 == 0) ? 100 : 20 + 20 * (round % 4);
      wait (accepted - delivered < 64);
      accept(64);
      decode_some(64 + round, 1 + round * 5);
    end
    wait (decoded == accepted);
    ready_percent = 100;
    wait (delivered == accepted);
    repeat (5) @(posedge clk);

    if (retired != delivered) begin
      $display("BENCH FAIL %0d retire pulses for %0d results", retired, delivered);
      errors++;
    end
    if (first_latency != 3) begin
      $display("BENCH FAIL lone result after %0d cycles", first_latency);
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
    #30000;
    $display("BENCH FAIL watchdog, %0d of %0d delivered", delivered, accepted);
    $finish;
  end

endmodule
