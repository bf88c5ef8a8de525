module write_gate_property (
  input logic clk,
  input logic wr_en,
  input logic write_clk
);

  // The macro samples wen_in at a rising wclk, and the gate lets wclk rise
  // only with wr_en high, so wen_in tied high writes exactly the same words.
  always_ff @(posedge write_clk) begin
    assert (wr_en);
    cover (wr_en);
  end

  // REACHED
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      written <= 1'b1;
    end
    cover (written && !wr_en);
  end

endmodule

bind sram_2p write_gate_property u_write_gate_property (
  .clk       (clk),
  .wr_en     (wr_en),
  .write_clk (write_clk)
);
