  // CLOCKS
  // A formal step is half a clk_core period, so clk_core toggles every step.
  // A clk_reg phase lasts at least REG_HALF_STEPS steps. Five steps give a
  // clk_reg period of at least five clk_core periods, against 5.3 at 943 ps
  // and 5.0 ns.
  logic       clk_core = 1'b0;
  logic       clk_reg = 1'b0;
  logic [3:0] reg_phase_steps = 4'd0;
  logic       first_step = 1'b1;

  always @($global_clock) begin
    clk_core <= ~clk_core;
    first_step <= 1'b0;
    if (reg_toggle) begin
      clk_reg <= ~clk_reg;
      reg_phase_steps <= 4'd1;
    end else if (reg_phase_steps != 4'd15) begin
      reg_phase_steps <= reg_phase_steps + 4'd1;
    end
  end

  always @* begin
    if (reg_toggle) begin
      assume (reg_phase_steps >= 4'(REG_HALF_STEPS));
    end
  end

  // RESETS
  // Both resets are low at power-up. A reset lasts at least 8 clk_core or
  // 4 clk_reg rising edges, and the two may overlap in any way.
  logic       clk_core_before = 1'b0;
  logic       clk_reg_before = 1'b0;
  logic       rst_core_before = 1'b0;
  logic       rst_reg_before = 1'b0;
  logic [3:0] core_low_edges = 4'd0;
  logic [2:0] reg_low_edges = 3'd0;

  always @($global_clock) begin
    clk_core_before <= clk_core;
    clk_reg_before <= clk_reg;
    rst_core_before <= rst_core_n;
    rst_reg_before <= rst_reg_n;
    if (rst_core_n) begin
      core_low_edges <= 4'd0;
    end else if (clk_core && !clk_core_before && core_low_edges != 4'd15) begin
      core_low_edges <= core_low_edges + 4'd1;
    end
    if (rst_reg_n) begin
      reg_low_edges <= 3'd0;
    end else if (clk_reg && !clk_reg_before && reg_low_edges != 3'd7) begin
      reg_low_edges <= reg_low_edges + 3'd1;
    end
  end

  always @* begin
    if (first_step) begin
      assume (!rst_core_n && !rst_reg_n);
    end
    if (rst_core_n && !rst_core_before) begin
      assume (core_low_edges >= 4'd8);
    end
    if (rst_reg_n && !rst_reg_before) begin
      assume (reg_low_edges >= 3'd4);
    end
  end

  // HOST
  // The host raises reg_req only while reg_ack is low, holds the command
  // while reg_req is high, and drops reg_req only after reg_ack or with
  // rst_reg_n, which it never asserts with reg_req high. Its inputs may
  // change in any step, which covers every phase of clk_reg.
  logic        req_before = 1'b0;
  logic        we_before;
  logic [11:0] addr_before;
  logic [31:0] wdata_before;

  always @($global_clock) begin
    req_before <= reg_req;
    we_before <= reg_we;
    addr_before <= reg_addr;
    wdata_before <= reg_wdata;
  end

  always @* begin
    if (!rst_reg_n) begin
      assume (!reg_req);
    end
    if (reg_req && !req_before) begin
      assume (!reg_ack);
    end
    if (!reg_req && req_before) begin
      assume (reg_ack || !rst_reg_n);
    end
    if (reg_req) begin
      assume (reg_we == we_before && reg_addr == addr_before && reg_wdata == wdata_before);
    end
  end
