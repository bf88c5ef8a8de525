// Multiply-accumulate array running the 16-16-8 material decoder.
module mac_array #(
  parameter int MACS = 32   // 32, or 24 for the smaller build
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         feat_valid,
  input  logic [6:0]   feat_slot,
  input  logic [1:0]   feat_material,
  input  logic [127:0] feat_x,
  output logic         blend_credit,
  input  logic [31:0]  cfg_shift,
  input  logic         wst_req,
  input  logic         wst_we,
  input  logic [5:0]   wst_word,
  input  logic [255:0] wst_wdata,
  output logic         wst_done,
  output logic [255:0] wst_rdata,
  output logic         dec_valid,
  output logic [6:0]   dec_slot,
  output logic [63:0]  dec_params
);

  // REQUANTIZATION

  function automatic logic [6:0] hidden_value(input logic signed [19:0] sum, input logic [3:0] shift);
    logic [19:0] shifted;
    shifted = $unsigned(sum) >> shift;
    if (sum[19]) begin
      return 7'd0;
    end
    if (shifted > 20'd127) begin
      return 7'd127;
    end
    return shifted[6:0];
  endfunction

  function automatic logic [7:0] output_value(input logic signed [19:0] sum, input logic [3:0] shift);
    logic signed [19:0] shifted;
    shifted = sum >>> shift;
    if (shifted > 20'sd127) begin
      return 8'd127;
    end
    if (shifted < -20'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // FEATURE QUEUE

  logic [127:0] entry_x [2];
  logic [6:0]   entry_slot [2];
  logic [1:0]   entry_material [2];
  logic [1:0]   entry_valid;
  logic         write_ptr;
  logic         read_ptr;
  logic         head_valid;
  logic         head_take;        // the head hit starts its last layer-1 word
  logic         entry_release;    // an entry is read for the last time
  logic         release_ptr;

  assign head_valid = entry_valid[read_ptr];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      blend_credit <= 1'b0;
    end else begin
      if (feat_valid) begin
        entry_valid[write_ptr] <= 1'b1;
        write_ptr <= ~write_ptr;
      end
      if (entry_release) begin
        entry_valid[release_ptr] <= 1'b0;
      end
      if (head_take) begin
        read_ptr <= ~read_ptr;
      end
      blend_credit <= entry_release;
    end
  end

  always_ff @(posedge clk) begin
    if (feat_valid) begin
      entry_x[write_ptr] <= feat_x;
      entry_slot[write_ptr] <= feat_slot;
      entry_material[write_ptr] <= feat_material;
    end
  end

  // WEIGHT STORE PORT

  logic         decoder_read;     // the decoder reads a word this cycle
  logic [5:0]   decoder_word;
  logic         wst_grant;
  logic         store_enable;
  logic         store_write;
  logic [5:0]   store_addr;
  logic [255:0] store_rdata;

  assign store_enable = wst_grant | decoder_read;
  assign store_write = wst_grant & wst_we;
  assign store_addr = wst_grant ? wst_word : decoder_word;
  assign wst_rdata = store_rdata;

  sram_weight u_weight (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (store_enable),
    .write   (store_write),
    .addr    (store_addr),
    .wr_data (wst_wdata),
    .rd_data (store_rdata)
  );

  // The read word stays on the macro output until its next access, so the
  // register file takes it in the cycle of wst_done.
  always_ff @(posedge clk) begin
    if (reset) begin
      wst_done <= 1'b0;
    end else begin
      wst_done <= wst_grant;
    end
  end

  // LAYER RESULTS

  logic signed [19:0] hidden_sum [16];   // layer-1 sums with the newest products
  logic signed [19:0] output_sum [8];    // layer-2 sums with the newest products
  logic [6:0]   hidden [16];             // h, 0 to 127
  logic         hidden_write;
  logic [3:0]   hidden_shift;
  logic [3:0]   hidden_next_output_shift;
  logic [3:0]   hidden_output_shift;   // layer-2 shift of the hit whose h is held
  logic         output_write;
  logic [3:0]   output_shift;
  logic [6:0]   output_slot;

  always_ff @(posedge clk) begin
    if (hidden_write) begin
      for (int j = 0; j < 16; j++) begin
        hidden[j] <= hidden_value(hidden_sum[j], hidden_shift);
      end
      hidden_output_shift <= hidden_next_output_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= output_write;
    end
  end

  always_ff @(posedge clk) begin
    if (output_write) begin
      dec_slot <= output_slot;
      for (int k = 0; k < 8; k++) begin
        dec_params[8*k +: 8] <= output_value(output_sum[k], output_shift);
      end
    end
  end

  generate
    if (MACS == 32) begin : g_wide

      // SCHEDULE
      // Each cycle reads one store word: a register access first, then a
      // layer-2 word of the older hit, then a layer-1 word of the head hit.

      logic [2:0] l1_word;
      logic       l1_last;
      logic       l1_ready;
      logic       l2_pending;
      logic       l2_wait;
      logic [1:0] l2_word;
      logic [1:0] l2_material;
      logic [6:0] l2_slot;
      logic       l2_ready;
      logic       issue_l1;
      logic       issue_l2;
      logic       wst_busy;

      assign wst_busy = wst_done;
      assign wst_grant = wst_req & ~wst_busy;
      assign l1_last = (l1_word == 3'd7);

      // The last layer-1 word waits until the older hit has read all its
      // layer-2 words, so the new hidden values never overwrite ones in use.
      assign l1_ready = head_valid & ~(l1_last & l2_pending);
      assign l2_ready = l2_pending & ~l2_wait;
      assign issue_l2 = ~wst_grant & l2_ready;
      assign issue_l1 = ~wst_grant & ~l2_ready & l1_ready;
      assign decoder_read = issue_l1 | issue_l2;
      assign decoder_word = issue_l2 ? {l2_material, 2'b10, l2_word} : {entry_material[read_ptr], 1'b0, l1_word};
      assign head_take = issue_l1 & l1_last;

      always_ff @(posedge clk) begin
        if (reset) begin
          l1_word <= 3'd0;
          l2_pending <= 1'b0;
          l2_wait <= 1'b0;
          l2_word <= 2'd0;
        end else begin
          l2_wait <= 1'b0;
          if (issue_l1) begin
            l1_word <= l1_word + 3'd1;
          end
          if (head_take) begin
            l2_pending <= 1'b1;
            l2_wait <= 1'b1;
            l2_word <= 2'd0;
          end
          if (issue_l2) begin
            l2_word <= l2_word + 2'd1;
            if (l2_word == 2'd3) begin
              l2_pending <= 1'b0;
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (head_take) begin
          l2_material <= entry_material[read_ptr];
          l2_slot <= entry_slot[read_ptr];
        end
      end

      // READ STAGE

      logic       read_valid;
      logic       read_layer2;
      logic [2:0] read_column;      // word within its layer
      logic       read_entry;
      logic [1:0] read_material;
      logic [6:0] read_slot;

      always_ff @(posedge clk) begin
        if (reset) begin
          read_valid <= 1'b0;
        end else begin
          read_valid <= decoder_read;
        end
      end

      always_ff @(posedge clk) begin
        read_layer2 <= issue_l2;
        read_column <= issue_l2 ? {1'b0, l2_word} : l1_word;
        read_entry <= read_ptr;
        read_material <= issue_l2 ? l2_material : entry_material[read_ptr];
        read_slot <= l2_slot;
      end

      assign entry_release = read_valid & ~read_layer2 & (read_column == 3'd7);
      assign release_ptr = read_entry;

      // OPERAND STAGE

      logic         mul_valid;
      logic         mul_layer2;
      logic [2:0]   mul_column;
      logic [1:0]   mul_material;
      logic [6:0]   mul_slot;
      logic [255:0] weight_word;
      logic [7:0]   feature_even;     // x[2c]
      logic [7:0]   feature_odd;      // x[2c+1]

      always_ff @(posedge clk) begin
        if (reset) begin
          mul_valid <= 1'b0;
        end else begin
          mul_valid <= read_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (read_valid) begin
          mul_layer2 <= read_layer2;
          mul_column <= read_column;
          mul_material <= read_material;
          mul_slot <= read_slot;
          weight_word <= store_rdata;
          feature_even <= entry_x[read_entry][16*read_column +: 8];
          feature_odd <= entry_x[read_entry][16*read_column + 8 +: 8];
        end
      end

      // MULTIPLY STAGE
      // Byte n of the word meets x[2c] or x[2c+1] in layer 1 (n below or
      // above 16) and h[4d + n/8] in layer 2.

      logic signed [15:0] product [32];
      logic        acc_valid;
      logic        acc_layer2;
      logic        acc_first;
      logic        acc_last;
      logic [1:0]  acc_material;
      logic [6:0]  acc_slot;
      logic [3:0]  acc_output_shift;

      always_ff @(posedge clk) begin
        if (reset) begin
          acc_valid <= 1'b0;
        end else begin
          acc_valid <= mul_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (mul_valid) begin
          acc_layer2 <= mul_layer2;
          acc_first <= (mul_column == 3'd0);
          acc_last <= mul_layer2 ? (mul_column == 3'd3) : (mul_column == 3'd7);
          acc_material <= mul_material;
          acc_slot <= mul_slot;
          acc_output_shift <= hidden_output_shift;
          for (int n = 0; n < 32; n++) begin
            if (mul_layer2) begin
              product[n] <= $signed(weight_word[8*n +: 8]) * $signed({1'b0, hidden[4*mul_column[1:0] + n/8]});
            end else if (n < 16) begin
              product[n] <= $signed(weight_word[8*n +: 8]) * $signed(feature_even);
            end else begin
              product[n] <= $signed(weight_word[8*n +: 8]) * $signed(feature_odd);
            end
          end
        end
      end

      // ACCUMULATE STAGE

      logic signed [19:0] hidden_acc [16];
      logic signed [19:0] output_acc [8];
      logic [7:0] acc_shifts;

      assign acc_shifts = cfg_shift[8*acc_material +: 8];

      always_comb begin
        for (int j = 0; j < 16; j++) begin
          hidden_sum[j] = (acc_first ? 20'sd0 : hidden_acc[j]) + 20'(product[j]) + 20'(product[j+16]);
        end
        for (int k = 0; k < 8; k++) begin
          output_sum[k] = (acc_first ? 20'sd0 : output_acc[k]) + 20'(product[k]) + 20'(product[k+8]) + 20'(product[k+16]) + 20'(product[k+24]);
        end
      end

      assign hidden_write = acc_valid & ~acc_layer2 & acc_last;
      // Both shifts of a hit come from one read of SHIFT at its hidden write,
      // so a SHIFT write during the decode never mixes two values in one hit.
      assign hidden_shift = acc_shifts[3:0];
      assign hidden_next_output_shift = acc_shifts[7:4];
      assign output_write = acc_valid & acc_layer2 & acc_last;
      assign output_shift = acc_output_shift;
      assign output_slot = acc_slot;

      always_ff @(posedge clk) begin
        if (acc_valid & ~acc_layer2) begin
          hidden_acc <= hidden_sum;
        end
        if (acc_valid & acc_layer2) begin
          output_acc <= output_sum;
        end
      end

    end else if (MACS == 24) begin : g_narrow

      // SCHEDULE
      // Periods of 16 cycles. Each cycle does one layer-1 column of the new
      // hit and one layer-2 column of the hit before it. Layer-1 words are
      // read at even offsets, layer-2 words at offsets 1, 5, 9 and 13, and a
      // register access takes any other cycle.

      logic       running;
      logic [3:0] offset;
      logic       l1_on;            // this period runs layer 1 of a hit
      logic       l2_on;            // and layer 2 of the one before
      logic [1:0] l1_material;
      logic [6:0] l1_slot;
      logic [1:0] l2_material;
      logic [6:0] l2_slot;
      logic       period_end;
      logic       period_start;
      logic       read_l1;
      logic       read_l2;

      assign period_end = ~running | (offset == 4'd15);
      assign period_start = period_end & (head_valid | (running & l1_on));
      assign head_take = period_start & head_valid;
      assign read_l1 = running & l1_on & ~offset[0];
      assign read_l2 = running & l2_on & (offset[1:0] == 2'd1);
      assign decoder_read = read_l1 | read_l2;
      assign decoder_word = read_l2 ? {l2_material, 2'b10, offset[3:2]} : {l1_material, 1'b0, offset[3:1]};
      assign wst_grant = wst_req & ~wst_done & ~decoder_read;

      always_ff @(posedge clk) begin
        if (reset) begin
          running <= 1'b0;
          offset <= 4'd0;
          l1_on <= 1'b0;
          l2_on <= 1'b0;
        end else begin
          if (running) begin
            offset <= offset + 4'd1;
          end
          if (period_start) begin
            running <= 1'b1;
            offset <= 4'd0;
            l1_on <= head_valid;
            l2_on <= running & l1_on;
          end else if (period_end) begin
            running <= 1'b0;
            l1_on <= 1'b0;
            l2_on <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (period_start) begin
          l1_material <= entry_material[read_ptr];
          l1_slot <= entry_slot[read_ptr];
          l2_material <= l1_material;
          l2_slot <= l1_slot;
        end
      end

      // Layer 1 reads the entry taken at the period start.
      logic l1_entry;

      always_ff @(posedge clk) begin
        if (head_take) begin
          l1_entry <= read_ptr;
        end
      end

      // READ STAGE

      logic       read1_valid;
      logic [2:0] read1_word;
      logic [1:0] read1_material;
      logic       read2_valid;
      logic [1:0] read2_word;
      logic [1:0] read2_material;
      logic [6:0] read2_slot;

      always_ff @(posedge clk) begin
        if (reset) begin
          read1_valid <= 1'b0;
          read2_valid <= 1'b0;
        end else begin
          read1_valid <= read_l1;
          read2_valid <= read_l2;
        end
      end

      always_ff @(posedge clk) begin
        read1_word <= offset[3:1];
        read1_material <= l1_material;
        read2_word <= offset[3:2];
        read2_material <= l2_material;
        read2_slot <= l2_slot;
      end

      assign entry_release = read1_valid & (read1_word == 3'd7);
      assign release_ptr = l1_entry;

      // OPERAND STAGE
      // A layer-1 word serves two cycles and a layer-2 word four, so each
      // layer keeps its own word register.

      logic [255:0] l1_weights;
      logic [15:0]  l1_features;     // {x[2c+1], x[2c]}
      logic         mul1_valid;
      logic         mul1_half;
      logic [2:0]   mul1_word;
      logic [1:0]   mul1_material;
      logic [255:0] l2_weights;
      logic         mul2_valid;
      logic [1:0]   mul2_column;    // column within the word
      logic [1:0]   mul2_word;
      logic [1:0]   mul2_material;
      logic [6:0]   mul2_slot;

      always_ff @(posedge clk) begin
        if (read1_valid) begin
          l1_weights <= store_rdata;
          l1_features <= entry_x[l1_entry][16*read1_word +: 16];
          mul1_word <= read1_word;
          mul1_material <= read1_material;
        end
        if (read2_valid) begin
          l2_weights <= store_rdata;
          mul2_word <= read2_word;
          mul2_material <= read2_material;
          mul2_slot <= read2_slot;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          mul1_valid <= 1'b0;
          mul1_half <= 1'b0;
          mul2_valid <= 1'b0;
          mul2_column <= 2'd0;
        end else begin
          mul1_valid <= read1_valid | (mul1_valid & ~mul1_half);
          mul1_half <= ~read1_valid & mul1_valid & ~mul1_half;
          mul2_valid <= read2_valid | (mul2_valid & (mul2_column != 2'd3));
          mul2_column <= read2_valid ? 2'd0 : mul2_column + 2'd1;
        end
      end

      // MULTIPLY STAGE

      logic signed [15:0] product1 [16];
      logic signed [15:0] product2 [8];
      logic        acc1_valid;
      logic        acc1_first;
      logic        acc1_last;
      logic [1:0]  acc1_material;
      logic        acc2_valid;
      logic        acc2_first;
      logic        acc2_last;
      logic [6:0]  acc2_slot;
      logic [3:0]  acc2_output_shift;
      logic [7:0]  l1_feature;
      logic [6:0]  l2_feature;

      assign l1_feature = mul1_half ? l1_features[15:8] : l1_features[7:0];
      assign l2_feature = hidden[{mul2_word, mul2_column}];

      always_ff @(posedge clk) begin
        if (reset) begin
          acc1_valid <= 1'b0;
          acc2_valid <= 1'b0;
        end else begin
          acc1_valid <= mul1_valid;
          acc2_valid <= mul2_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (mul1_valid) begin
          acc1_first <= (mul1_word == 3'd0) & ~mul1_half;
          acc1_last <= (mul1_word == 3'd7) & mul1_half;
          acc1_material <= mul1_material;
          for (int j = 0; j < 16; j++) begin
            product1[j] <= $signed(l1_weights[128*mul1_half + 8*j +: 8]) * $signed(l1_feature);
          end
        end
        if (mul2_valid) begin
          acc2_first <= (mul2_word == 2'd0) & (mul2_column == 2'd0);
          acc2_last <= (mul2_word == 2'd3) & (mul2_column == 2'd3);
          acc2_slot <= mul2_slot;
          acc2_output_shift <= hidden_output_shift;
          for (int k = 0; k < 8; k++) begin
            product2[k] <= $signed(l2_weights[64*mul2_column + 8*k +: 8]) * $signed({1'b0, l2_feature});
          end
        end
      end

      // ACCUMULATE STAGE

      logic signed [19:0] hidden_acc [16];
      logic signed [19:0] output_acc [8];
      logic [7:0] acc1_shifts;

      assign acc1_shifts = cfg_shift[8*acc1_material +: 8];

      always_comb begin
        for (int j = 0; j < 16; j++) begin
          hidden_sum[j] = (acc1_first ? 20'sd0 : hidden_acc[j]) + 20'(product1[j]);
        end
        for (int k = 0; k < 8; k++) begin
          output_sum[k] = (acc2_first ? 20'sd0 : output_acc[k]) + 20'(product2[k]);
        end
      end

      assign hidden_write = acc1_valid & acc1_last;
      // Both shifts of a hit come from one read of SHIFT at its hidden write.
      assign hidden_shift = acc1_shifts[3:0];
      assign hidden_next_output_shift = acc1_shifts[7:4];
      assign output_write = acc2_valid & acc2_last;
      assign output_shift = acc2_output_shift;
      assign output_slot = acc2_slot;

      always_ff @(posedge clk) begin
        if (acc1_valid) begin
          hidden_acc <= hidden_sum;
        end
        if (acc2_valid) begin
          output_acc <= output_sum;
        end
      end

    end
  endgenerate

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(feat_valid && entry_valid[write_ptr]))
        else $error("feature queue overrun");
    end
  end

endmodule
