module write_gate_miter #(
  parameter bit SCAN_FREE = 1'b1
) (
  input logic        scan_en,
  input logic        wr_en,
  input logic [6:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic        rd_en,
  input logic [6:0]  rd_addr
);

  logic [63:0] rd_data;
  logic [63:0] mutant_rd_data;

`include "environment.vh"

  sram_2p u_design (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  sram_2p_mutant u_mutant (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (mutant_rd_data)
  );

  // OUTPUTS
  // Both copies start from zeros. The read data are compared from the first
  // read on.
  logic read_done = 1'b0;

  always @(posedge clk) begin
    if (rd_en) begin
      read_done <= 1'b1;
    end
  end

  always @* begin
    if (read_done) begin
      assert (rd_data == mutant_rd_data);
    end
  end

endmodule
