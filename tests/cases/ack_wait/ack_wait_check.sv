module ack_wait_check #(
  parameter int REG_HALF_STEPS = 5
) (
  input logic        reg_toggle,
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic [7:0]  stat_inflight,
  input logic [4:0]  stat_entries,
  input logic        fill_error
);

  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         port_req;
  logic         core_ack;
  logic         cfg_enable;
  logic         cfg_invalidate;
  logic [383:0] cfg_base;
  logic [31:0]  cfg_shift;
  logic         wst_req;
  logic         wst_we;
  logic [5:0]   wst_word;
  logic [255:0] wst_wdata;

`include "environment.vh"

  register_handshake u_handshake (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .stat_inflight  (stat_inflight),
    .stat_entries   (stat_entries),
    .fill_error     (fill_error),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .port_req       (port_req),
    .core_ack       (core_ack),
    .cfg_enable     (cfg_enable),
    .cfg_invalidate (cfg_invalidate),
    .cfg_base       (cfg_base),
    .cfg_shift      (cfg_shift),
    .wst_req        (wst_req),
    .wst_we         (wst_we),
    .wst_word       (wst_word),
    .wst_wdata      (wst_wdata)
  );

  // REACHED
  logic armed = 1'b0;

  always @($global_clock) begin
    if (rst_core_n && rst_reg_n) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    if (armed) begin
      cover (reg_ack && !reg_we);
      cover (!rst_reg_n && core_ack);
      cover (!rst_core_n && port_req);
    end
  end

endmodule
