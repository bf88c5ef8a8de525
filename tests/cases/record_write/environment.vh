  // CLOCK
  // A formal step is half a clk period. Every store input may change in
  // any step.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= ~clk;
  end

  // MODE
  // scan_en is 0 in functional use.
  always @* begin
    if (!SCAN_FREE) begin
      assume (!scan_en);
    end
  end
