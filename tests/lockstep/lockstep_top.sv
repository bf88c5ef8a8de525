// Lockstep stand-in for the top: the current design drives the ports, the reference, release 1.0.1 with the in-flight mend, runs beside it.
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
    $display("LOCKSTEP MISMATCH at %0.3f ns: %s (%s cycle %0d) is %0h in the current design, %0h in the reference",
             $realtime, port, clock, clock == "clk_core" ? core_cycles : reg_cycles, new_value, ref_value);
    $fatal(1, "lockstep mismatch on %s", port);
  endtask

  // RELEASE AS SHIPPED
  // With +release_differences the reference is release 1.0.1 without the in-flight mend, and two differences
  // are allowed: a STATUS read one high in the reference, and an ERROR read with refused set in the reference
  // alone. After the refused invalidate the caches differ, so the next difference must be the current design
  // requesting a tile again, and the run ends there.
  localparam logic [11:0] STATUS = 12'h801;
  localparam logic [11:0] ERROR = 12'h802;
  bit release_differences = $test$plusargs("release_differences");
  logic [11:0] read_address = '0;
  longint reads = 0;
  longint read_counted = -1;
  int status_high = 0;
  real refused_ns = 0.0;
  bit refused_seen = 0;
  bit ack_last = 0;

  always @(negedge clk_core) begin
    core_cycles++;
    if (release_differences && refused_seen && req_valid === 1'b1 && ref_req_valid === 1'b0) begin
      $display("LOCKSTEP RELEASE DIFFERS: %0d STATUS reads one high, then ERROR.refused in release 1.0.1 alone at %0.3f ns, then a tile request that it does not send at %0.3f ns",
               status_high, refused_ns, $realtime);
      $finish;
    end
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
    if (reg_ack === 1'b1 && !ack_last && reg_we === 1'b0) begin
      reads++;
      read_address = reg_addr;
    end
    ack_last = reg_ack === 1'b1;
    if (reg_rdata !== ref_reg_rdata) begin
      if (release_differences && !refused_seen && read_address == STATUS && ref_reg_rdata[31:8] === reg_rdata[31:8]
          && ref_reg_rdata[7:0] === reg_rdata[7:0] + 8'd1) begin
        if (read_counted != reads)
          status_high++;
        read_counted = reads;
      end else if (release_differences && !refused_seen && read_address == ERROR && reg_rdata[1] === 1'b0
                   && ref_reg_rdata === (reg_rdata | 32'h2)) begin
        refused_seen = 1;
        refused_ns = $realtime;
        read_counted = reads;
      end else if (!(release_differences && refused_seen && read_counted == reads)) begin
        mismatch("reg_rdata", "clk_reg", 256'(reg_rdata), 256'(ref_reg_rdata));
      end
    end
    if (scan_out !== ref_scan_out)
      mismatch("scan_out", "clk_reg", 256'(scan_out), 256'(ref_scan_out));
  end

  final begin
    if (mismatches != 0)
      $display("LOCKSTEP FAIL %0d mismatches in %0d core cycles, %0d reg cycles", mismatches, core_cycles, reg_cycles);
    else if (!release_differences)
      $display("LOCKSTEP PASS %0d core cycles, %0d reg cycles compared", core_cycles, reg_cycles);
    else if (!refused_seen)
      $display("LOCKSTEP RELEASE SAME: %0d STATUS reads one high and no refused invalidate in release 1.0.1 alone", status_high);
  end

endmodule
