// Core side of the register port: control registers and weight-store access.
module reg_file #(
  parameter int MACS = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,      // register-port reset, synchronized to clk
  input  logic         port_req,        // asynchronous, from reg_port
  input  logic         port_we,
  input  logic [11:0]  port_addr,
  input  logic [31:0]  port_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic         cfg_enable,
  output logic         cfg_invalidate,
  output logic [383:0] cfg_base,
  output logic [31:0]  cfg_shift,
  input  logic [7:0]   stat_inflight,
  input  logic [4:0]   stat_entries,
  input  logic         fill_error,
  output logic         wst_req,
  output logic         wst_we,
  output logic [5:0]   wst_word,
  output logic [255:0] wst_wdata,
  input  logic         wst_done,
  input  logic [255:0] wst_rdata
);

  // REQUEST

  logic request;

  sync_bit u_req_sync (
    .clk   (clk),
    .reset (reset),
    .d     (port_req),
    .q     (request)
  );

  // COMMAND
  // The command is copied once the request is seen, while reg_port holds it
  // still, so every other register here is enabled from the core side alone.
  // No command is taken while the register port is in reset, because
  // port_req is unknown at power-up until that reset clears it. The reset
  // outlasts the clearing, so the flag is clean by the time the core sees the
  // reset end.

  logic        capture;
  logic        command_valid;
  logic        command_we;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;

  assign capture = request & ~port_reset & ~core_ack & ~command_valid & ~wst_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      command_we <= port_we;
      command_addr <= port_addr;
      command_wdata <= port_wdata;
    end
  end

  // DECODE

  logic       start;
  logic       is_weight;
  logic [2:0] slice;
  logic       is_ctrl;
  logic       is_status;
  logic       is_error;
  logic       is_config;
  logic       is_shift;
  logic       is_base;
  logic       idle;
  logic       store_access;

  assign start = command_valid;
  assign is_weight = (command_addr[11:9] == 3'd0);
  assign slice = command_addr[2:0];
  assign is_ctrl = (command_addr == 12'h800);
  assign is_status = (command_addr == 12'h801);
  assign is_error = (command_addr == 12'h802);
  assign is_config = (command_addr == 12'h803);
  assign is_shift = (command_addr[11:2] == 10'h201);
  assign is_base = (command_addr[11:4] == 8'h81);
  assign idle = ~cfg_enable & (stat_inflight == 8'd0);
  assign store_access = is_weight & (~command_we | (slice == 3'd7));

  // HANDSHAKE
  // A slice-7 write or a weight read holds its acknowledge until the store
  // answers, so the host sees it only after the store write. The acknowledge
  // stays low while the register port is in reset, but a store access already
  // started still finishes.

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ack <= 1'b0;
      wst_req <= 1'b0;
    end else begin
      if (start & ~store_access) begin
        core_ack <= 1'b1;
      end
      if (start & store_access) begin
        wst_req <= 1'b1;
      end
      if (wst_req & wst_done) begin
        wst_req <= 1'b0;
        core_ack <= 1'b1;
      end
      if (core_ack & ~request) begin
        core_ack <= 1'b0;
      end
      if (port_reset) begin
        core_ack <= 1'b0;
      end
    end
  end

  // STAGING WORD
  // The staging word and the store command have no reset. A core reset in
  // mid-access replays the access, which then rewrites the same word.

  logic [31:0] staging [8];

  always_ff @(posedge clk) begin
    if (start & is_weight & command_we) begin
      staging[slice] <= command_wdata;
    end
    if (start & store_access) begin
      wst_we <= command_we;
      wst_word <= command_addr[8:3];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      wst_wdata[32*s +: 32] = staging[s];
    end
  end

  // CONTROL REGISTERS

  logic       write;
  logic       fill_seen;
  logic       refused;
  logic [7:0] shift [4];
  logic [47:0] base [8];

  assign write = start & command_we;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      cfg_invalidate <= 1'b0;
      fill_seen <= 1'b0;
      refused <= 1'b0;
      for (int m = 0; m < 4; m++) begin
        shift[m] <= 8'd0;
      end
      for (int b = 0; b < 8; b++) begin
        base[b] <= 48'd0;
      end
    end else begin
      cfg_invalidate <= 1'b0;
      if (write & is_ctrl) begin
        cfg_enable <= command_wdata[0];
        if (command_wdata[1]) begin
          if (idle) begin
            cfg_invalidate <= 1'b1;
          end else begin
            refused <= 1'b1;
          end
        end
      end
      if (write & is_error) begin
        if (command_wdata[0]) begin
          fill_seen <= 1'b0;
        end
        if (command_wdata[1]) begin
          refused <= 1'b0;
        end
      end
      // A fill error in the cycle of a clear is kept.
      if (fill_error) begin
        fill_seen <= 1'b1;
      end
      if (write & is_shift) begin
        shift[command_addr[1:0]] <= command_wdata[7:0];
      end
      if (write & is_base) begin
        if (!idle) begin
          refused <= 1'b1;
        end else if (command_addr[0]) begin
          base[command_addr[3:1]][47:32] <= command_wdata[15:0];
        end else begin
          base[command_addr[3:1]][31:0] <= command_wdata;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      cfg_shift[8*m +: 8] = shift[m];
    end
    for (int b = 0; b < 8; b++) begin
      cfg_base[48*b +: 48] = base[b];
    end
  end

  // READ DATA

  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (is_ctrl) begin
      register_value = {31'd0, cfg_enable};
    end
    if (is_status) begin
      register_value = {19'd0, stat_entries, stat_inflight};
    end
    if (is_error) begin
      register_value = {30'd0, refused, fill_seen};
    end
    if (is_config) begin
      register_value = 32'(MACS);
    end
    if (is_shift) begin
      register_value = {24'd0, shift[command_addr[1:0]]};
    end
    if (is_base) begin
      if (command_addr[0]) begin
        register_value = {16'd0, base[command_addr[3:1]][47:32]};
      end else begin
        register_value = base[command_addr[3:1]][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start & ~command_we & ~is_weight) begin
      core_rdata <= register_value;
    end
    if (wst_req & wst_done & ~wst_we) begin
      core_rdata <= wst_rdata[32*slice +: 32];
    end
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(wst_done && !wst_req))
        else $error("reg_file: store answer without a request");
    end
  end

endmodule
