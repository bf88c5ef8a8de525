// Lockstep stand-in for the top: the current design drives the ports, release 1.0.1 runs beside it.
`timescale 1ns/1ps
module pattie_ndc (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,

  // HIT PORT
  input  logic          hit_valid,
  output logic          hit_ready,
  input  logic [63:0]   hit_data,

  // RESULT PORT
  output logic          res_valid,
  input  logic          res_ready,
  output logic [79:0]   res_data,

  // TILE REQUESTS
  output logic          req_valid,
  input  logic          req_ready,
  output logic [47:0]   req_data,

  // FILL BEATS
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [255:0]  fill_data,

  // REGISTER PORT
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // OUTPUTS OF THE REFERENCE
  logic          ref_hit_ready;
  logic          ref_res_valid;
  logic [79:0]   ref_res_data;
  logic          ref_req_valid;
  logic [47:0]   ref_req_data;
  logic          ref_fill_ready;
  logic          ref_reg_ack;
  logic [31:0]   ref_reg_rdata;
  logic [15:0]   ref_scan_out;

  new_pattie_ndc u_new (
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  ref_pattie_ndc u_ref (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .hit_valid  (hit_valid),
    .hit_ready  (ref_hit_ready),
    .hit_data   (hit_data),
    .res_valid  (ref_res_valid),
    .res_ready  (res_ready),
    .res_data   (ref_res_data),
    .req_valid  (ref_req_valid),
    .req_ready  (req_ready),
    .req_data   (ref_req_data),
    .fill_valid (fill_valid),
    .fill_ready (ref_fill_ready),
    .fill_data  (fill_data),
    .reg_req    (reg_req),
    .reg_ack    (ref_reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (ref_reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out)
  );

  // COMPARISON
  // Every output is registered, so the falling edge after each rising edge sees both designs settled. The
  // scan outputs belong to both clocks and are compared on each.
  longint core_cycles = 0;
  longint reg_cycles = 0;
  int mismatches = 0;

  task automatic mismatch(string port, string clock, logic [255:0] new_value, logic [255:0] ref_value);
    mismatches++;
    $display("LOCKSTEP MISMATCH at %0.3f ns: %s (%s cycle %0d) is %0h in the current design, %0h in release 1.0.1",
             $realtime, port, clock, clock == "clk_core" ? core_cycles : reg_cycles, new_value, ref_value);
    $fatal(1, "lockstep mismatch on %s", port);
  endtask

  always @(negedge clk_core) begin
    core_cycles++;
    if (hit_ready !== ref_hit_ready)
      mismatch("hit_ready", "clk_core", 256'(hit_ready), 256'(ref_hit_ready));
    if (res_valid !== ref_res_valid)
      mismatch("res_valid", "clk_core", 256'(res_valid), 256'(ref_res_valid));
    if (res_data !== ref_res_data)
      mismatch("res_data", "clk_core", 256'(res_data), 256'(ref_res_data));
    if (req_valid !== ref_req_valid)
      mismatch("req_valid", "clk_core", 256'(req_valid), 256'(ref_req_valid));
    if (req_data !== ref_req_data)
      mismatch("req_data", "clk_core", 256'(req_data), 256'(ref_req_data));
    if (fill_ready !== ref_fill_ready)
      mismatch("fill_ready", "clk_core", 256'(fill_ready), 256'(ref_fill_ready));
    if (scan_out !== ref_scan_out)
      mismatch("scan_out", "clk_core", 256'(scan_out), 256'(ref_scan_out));
  end

  always @(negedge clk_reg) begin
    reg_cycles++;
    if (reg_ack !== ref_reg_ack)
      mismatch("reg_ack", "clk_reg", 256'(reg_ack), 256'(ref_reg_ack));
    if (reg_rdata !== ref_reg_rdata)
      mismatch("reg_rdata", "clk_reg", 256'(reg_rdata), 256'(ref_reg_rdata));
    if (scan_out !== ref_scan_out)
      mismatch("scan_out", "clk_reg", 256'(scan_out), 256'(ref_scan_out));
  end

  final begin
    if (mismatches == 0)
      $display("LOCKSTEP PASS %0d core cycles, %0d reg cycles compared", core_cycles, reg_cycles);
    else
      $display("LOCKSTEP FAIL %0d mismatches in %0d core cycles, %0d reg cycles", mismatches, core_cycles, reg_cycles);
  end

endmodule
