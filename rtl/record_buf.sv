// Hit records at their slots, read for retirement and for re-lookups.
module record_buf (
  input  logic        clk,
  input  logic        scan_en,

  // ACCEPTANCE
  input  logic        wr_en,
  input  logic [6:0]  wr_slot,
  input  logic [63:0] wr_data,

  // RETIREMENT READ
  input  logic        ret_rd_en,
  input  logic [6:0]  ret_rd_slot,
  output logic [15:0] ret_rd_data,

  // RE-LOOKUP READ
  input  logic        lookup_rd_en,
  input  logic [6:0]  lookup_rd_slot,
  output logic        lookup_rd_grant,
  output logic [63:0] lookup_rd_data
);

  logic [63:0] rd_data;

  // The retirement read always wins; a refused re-lookup asks again.
  assign lookup_rd_grant = lookup_rd_en && !ret_rd_en;

  sram_2p u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_slot),
    .wr_data (wr_data),
    .rd_en   (ret_rd_en || lookup_rd_en),
    .rd_addr (ret_rd_en ? ret_rd_slot : lookup_rd_slot),
    .rd_data (rd_data)
  );

  assign ret_rd_data = rd_data[15:0];
  assign lookup_rd_data = rd_data;

endmodule
