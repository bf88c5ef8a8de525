module wait_clock_property (
  input logic       clk,
  input logic       reset,
  input logic       scan_en,
  input logic       wait_load,
  input logic [9:0] load_entry,
  input logic [1:0] load_wait,
  input logic [9:0] wait_entry,
  input logic [1:0] wait_on,
  input logic [1:0] fill_complete,
  input logic [9:0] fill_complete_entry
);

  // MUTATED GATE
  // A copy of slot 79's gate and entries as the mutant has them, fed by the
  // unit's own enable and load value.
  logic       mutant_clk;
  logic [9:0] mutant_entry;

  clock_gate u_mutant_gate (
    .clk         (~clk),
    .enable      (wait_load),
    .test_enable (scan_en),
    .gated_clk   (mutant_clk)
  );

  always_ff @(posedge mutant_clk) begin
    mutant_entry <= load_entry;
  end

  // The mutant loads at the falling edge of the cycle that marks the slot,
  // so its entries lead by the low phase of that cycle. wait_on ignores
  // them in that cycle, because wait_load selects load_wait.
  always_comb begin
    if (clk || !wait_load) begin
      assert (mutant_entry == wait_entry);
    end
  end

  // MUTANT FLAGS
  // The flags as the mutant clears them, with its own entries in the compare.
  logic [1:0] mutant_wait_on;

  always_ff @(posedge clk) begin
    for (int grid = 0; grid < 2; grid++) begin
      if (wait_load) begin
        mutant_wait_on[grid] <= load_wait[grid];
      end else if (fill_complete[grid] && fill_complete_entry[5*grid +: 5] == mutant_entry[5*grid +: 5]) begin
        mutant_wait_on[grid] <= 1'b0;
      end
    end
  end

  always_comb begin
    assert (mutant_wait_on == wait_on);
  end

  // REACHED
  logic [1:0] clearing;
  logic       loaded = 1'b0;
  logic       cleared = 1'b0;

  always_comb begin
    for (int grid = 0; grid < 2; grid++) begin
      clearing[grid] = wait_on[grid] && fill_complete[grid]
                       && fill_complete_entry[5*grid +: 5] == wait_entry[5*grid +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      cleared <= 1'b0;
    end else begin
      if (wait_load && load_wait != 2'd0) begin
        loaded <= 1'b1;
      end
      if (loaded && !wait_load && clearing != 2'd0) begin
        cleared <= 1'b1;
      end
    end
  end

  always_comb begin
    cover (!reset && !clk && wait_load && load_wait != 2'd0 && mutant_entry != wait_entry);
    cover (cleared && wait_on == 2'd0);
  end

endmodule

bind miss_unit wait_clock_property u_wait_clock_property (
  .clk                 (clk),
  .reset               (reset),
  .scan_en             (scan_en),
  .wait_load           (wait_load[79]),
  .load_entry          ({load_entry[1], load_entry[0]}),
  .load_wait           (load_wait),
  .wait_entry          ({wait_entry[79][1], wait_entry[79][0]}),
  .wait_on             (wait_on[79]),
  .fill_complete       (fill_complete),
  .fill_complete_entry (fill_complete_entry)
);
