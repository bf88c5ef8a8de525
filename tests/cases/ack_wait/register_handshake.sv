module register_handshake #(
  parameter bit MUTANT = 1'b0        // reg_port_mutant in place of reg_port
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [7:0]   stat_inflight,
  input  logic [4:0]   stat_entries,
  input  logic         fill_error,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         port_req,
  output logic         core_ack,
  output logic         cfg_enable,
  output logic         cfg_invalidate,
  output logic [383:0] cfg_base,
  output logic [31:0]  cfg_shift,
  output logic         wst_req,
  output logic         wst_we,
  output logic [5:0]   wst_word,
  output logic [255:0] wst_wdata
);

  logic         reset_core;
  logic         reset_reg;
  logic         reset_reg_core;
  logic         port_we;
  logic [11:0]  port_addr;
  logic [31:0]  port_wdata;
  logic [31:0]  core_rdata;
  logic         wst_done;
  logic [255:0] wst_rdata;

  // RESETS
  reset_sync u_rst_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .reset (reset_core)
  );

  reset_sync u_rst_reg (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .reset (reset_reg)
  );

  reset_sync u_rst_reg_core (
    .clk   (clk_core),
    .rst_n (rst_reg_n),
    .reset (reset_reg_core)
  );

  // REGISTER SIDE
  if (MUTANT) begin : mutant
    reg_port_mutant u_reg_port (
      .clk        (clk_reg),
      .reset      (reset_reg),
      .reg_req    (reg_req),
      .reg_we     (reg_we),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .port_req   (port_req),
      .port_we    (port_we),
      .port_addr  (port_addr),
      .port_wdata (port_wdata),
      .core_ack   (core_ack),
      .core_rdata (core_rdata)
    );
  end else begin : design
    reg_port u_reg_port (
      .clk        (clk_reg),
      .reset      (reset_reg),
      .reg_req    (reg_req),
      .reg_we     (reg_we),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .port_req   (port_req),
      .port_we    (port_we),
      .port_addr  (port_addr),
      .port_wdata (port_wdata),
      .core_ack   (core_ack),
      .core_rdata (core_rdata)
    );
  end

  // CORE SIDE
  reg_file u_reg_file (
    .clk            (clk_core),
    .reset          (reset_core),
    .port_reset     (reset_reg_core),
    .port_req       (port_req),
    .port_we        (port_we),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_invalidate (cfg_invalidate),
    .cfg_base       (cfg_base),
    .cfg_shift      (cfg_shift),
    .stat_inflight  (stat_inflight),
    .stat_entries   (stat_entries),
    .fill_error     (fill_error),
    .wst_req        (wst_req),
    .wst_we         (wst_we),
    .wst_word       (wst_word),
    .wst_wdata      (wst_wdata),
    .wst_done       (wst_done),
    .wst_rdata      (wst_rdata)
  );

  // WEIGHT STORE PORT
  // The grant rule of mac_array at MACS = 32: a store access is answered in
  // the cycle after its request. The read word is a fixed pattern.
  always @(posedge clk_core) begin
    if (reset_core) begin
      wst_done <= 1'b0;
    end else begin
      wst_done <= wst_req & ~wst_done;
    end
  end

  assign wst_rdata = {8{32'h5A5A_0F0F}};

endmodule
