  // CLOCK
  // A formal step is half a clk period. The rising edges come at odd steps.
  logic clk = 1'b0;
  logic first_step = 1'b1;

  always @($global_clock) begin
    clk <= ~clk;
    first_step <= 1'b0;
  end

  // INPUTS
  // Every input of the unit comes from a register on the rising clock edge,
  // so it holds through the low phase. FREE_INPUTS lets the inputs change at
  // the falling edge too.
  logic [973:0] applied;

  always @($global_clock) begin
    applied <= {reset, scan_en, stimulus};
  end

  always @* begin
    if (!FREE_INPUTS && !clk && !first_step) begin
      assume ({reset, scan_en, stimulus} == applied);
    end
  end

  // RESET AND MODE
  // The reset is high at the first two rising edges and free after them.
  // scan_en is 0 in functional use.
  logic second_step = 1'b0;

  always @($global_clock) begin
    second_step <= first_step;
  end

  always @* begin
    if (first_step || second_step) begin
      assume (reset);
    end
    if (!SCAN_FREE) begin
      assume (!scan_en);
    end
  end
