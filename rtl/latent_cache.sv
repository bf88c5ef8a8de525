// Eight latent banks with their fill buffer, read address select and registered taps.
module latent_cache (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // BANK READS
  input  logic          rd_en,
  input  logic          rd_grid,
  input  logic [6:0]    rd_slot,
  input  logic [1:0]    rd_material,
  input  logic [3:0]    rd_frac,
  input  logic [1:0]    rd_parity,
  input  logic [31:0]   rd_word,

  // FILL PORT
  output logic          fill_ready,
  input  logic [255:0]  fill_data,
  input  logic          fill_push,
  input  logic          fill_push_grid,
  input  logic [3:0]    fill_push_set,
  input  logic [1:0]    fill_push_way,
  input  logic [1:0]    fill_push_quad,
  input  logic [4:0]    fill_push_entry,
  output logic [1:0]    fill_complete,        // per grid, fine in bit 0
  output logic [7:0]    fill_complete_set,
  output logic [3:0]    fill_complete_way,
  output logic [9:0]    fill_complete_entry,

  // TAPS
  output logic          tap_valid,
  output logic          tap_grid,
  output logic [6:0]    tap_slot,
  output logic [1:0]    tap_material,
  output logic [3:0]    tap_frac,
  output logic [255:0]  tap_data
);

  // FILL BUFFER
  // Each grid writes its own oldest beat in any cycle without a read of that
  // grid, so a read of one grid never holds up the beats of the other.
  logic [255:0] beat_data [4];
  logic         beat_grid [4];
  logic [7:0]   beat_word [4];      // {set, way, quad}
  logic [4:0]   beat_entry [4];
  logic [3:0]   beat_valid;
  logic [3:0]   beat_older [4];     // bit j set when entry j was pushed earlier
  logic [3:0]   grid_member [2];
  logic [1:0]   free_index;
  logic [2:0]   beat_count;
  logic [2:0]   count_next;
  logic [1:0]   grid_found;
  logic [1:0]   grid_head [2];
  logic [1:0]   fill_write;
  logic [3:0]   write_mask;

  always_comb begin
    free_index = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (!beat_valid[index]) begin
        free_index = 2'(index);
      end
    end
    for (int grid = 0; grid < 2; grid++) begin
      for (int index = 0; index < 4; index++) begin
        grid_member[grid][index] = beat_valid[index] && beat_grid[index] == 1'(grid);
      end
    end
    write_mask = 4'd0;
    for (int grid = 0; grid < 2; grid++) begin
      grid_found[grid] = 1'b0;
      grid_head[grid] = 2'd0;
      for (int index = 0; index < 4; index++) begin
        if (grid_member[grid][index] && (beat_older[index] & grid_member[grid]) == 4'd0) begin
          grid_found[grid] = 1'b1;
          grid_head[grid] = 2'(index);
        end
      end
      fill_write[grid] = grid_found[grid] && !(rd_en && rd_grid == 1'(grid));
      if (fill_write[grid]) begin
        write_mask[grid_head[grid]] = 1'b1;
      end
    end
  end

  // The free entry takes the port data in every cycle that fill_ready is
  // high, so fill_valid only moves the flags and never fans out to 256 flops.
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      beat_data[free_index] <= fill_data;
    end
    if (fill_push) begin
      beat_grid[free_index] <= fill_push_grid;
      beat_word[free_index] <= {fill_push_set, fill_push_way, fill_push_quad};
      beat_entry[free_index] <= fill_push_entry;
    end
  end

  // Written beats leave the age rows of the others, so a reused entry is never
  // taken for an older one.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (fill_push && free_index == 2'(index)) begin
        beat_older[index] <= beat_valid & ~write_mask;
      end else begin
        beat_older[index] <= beat_older[index] & ~write_mask;
      end
    end
  end

  assign count_next = beat_count + 3'(fill_push) - 3'(fill_write[0]) - 3'(fill_write[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 4'd0;
      beat_count <= 3'd0;
      fill_ready <= 1'b0;
    end else begin
      beat_valid <= (beat_valid & ~write_mask) | (fill_push ? 4'd1 << free_index : 4'd0);
      beat_count <= count_next;
      fill_ready <= count_next != 3'd4;
    end
  end

  always_comb begin
    for (int grid = 0; grid < 2; grid++) begin
      fill_complete[grid] = fill_write[grid] && beat_word[grid_head[grid]][1:0] == 2'd3;
      fill_complete_set[4*grid +: 4] = beat_word[grid_head[grid]][7:4];
      fill_complete_way[2*grid +: 2] = beat_word[grid_head[grid]][3:2];
      fill_complete_entry[5*grid +: 5] = beat_entry[grid_head[grid]];
    end
  end

  // BANKS
  // Bank {grid, iv[0], iu[0]} holds the texel of that parity, so a grid read
  // gives tap (bank ^ parity) from each of its four banks.
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_wr_data [8];
  logic [63:0] bank_rd_data [8];
  logic [1:0]  bank_tap [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_tap[bank] = 2'(bank) ^ rd_parity;
      if (rd_en && rd_grid == (bank >= 4)) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b0;
        bank_addr[bank] = rd_word[8*bank_tap[bank] +: 8];
      end else begin
        bank_enable[bank] = fill_write[bank/4];
        bank_write[bank] = fill_write[bank/4];
        bank_addr[bank] = beat_word[grid_head[bank/4]];
      end
      bank_wr_data[bank] = beat_data[grid_head[bank/4]][64*(bank%4) +: 64];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_bank u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (bank_enable[bank]),
      .write   (bank_write[bank]),
      .addr    (bank_addr[bank]),
      .wr_data (bank_wr_data[bank]),
      .rd_data (bank_rd_data[bank])
    );
  end

  // READ DATA
  logic       read_valid;
  logic       read_grid;
  logic [6:0] read_slot;
  logic [1:0] read_material;
  logic [3:0] read_frac;
  logic [1:0] read_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
      tap_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_grid <= rd_grid;
      read_slot <= rd_slot;
      read_material <= rd_material;
      read_frac <= rd_frac;
      read_parity <= rd_parity;
    end
    if (read_valid) begin
      tap_grid <= read_grid;
      tap_slot <= read_slot;
      tap_material <= read_material;
      tap_frac <= read_frac;
      for (int tap = 0; tap < 4; tap++) begin
        tap_data[64*tap +: 64] <= bank_rd_data[{read_grid, 2'(tap) ^ read_parity}];
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(fill_push && beat_valid == 4'hF));

endmodule
