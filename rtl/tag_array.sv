// Tags and line flags of one grid's 16 sets by 4 ways, with four compare ports.
module tag_array #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   reset,

  // COMPARE PORTS
  input  logic [15:0]            look_set,
  input  logic [4*TAG_WIDTH-1:0] look_tag,
  output logic [3:0]             look_hit,
  output logic [3:0]             look_pending,
  output logic [7:0]             look_way,

  // ALLOCATION
  input  logic [3:0]             alloc_en,
  input  logic [15:0]            alloc_set,
  input  logic [7:0]             alloc_way,
  input  logic [4*TAG_WIDTH-1:0] alloc_tag,

  // COMPLETION AND INVALIDATE
  input  logic                   complete_en,
  input  logic [3:0]             complete_set,
  input  logic [1:0]             complete_way,
  input  logic                   invalidate,

  // LINE FLAGS
  output logic [63:0]            line_valid,    // index {set, way}
  output logic [63:0]            line_pending
);

  // STORAGE
  logic [TAG_WIDTH-1:0] tags [64];
  logic [63:0]          valid_next;
  logic [63:0]          pending_next;

  always_ff @(posedge clk) begin
    for (int line = 0; line < 64; line++) begin
      for (int port = 0; port < 4; port++) begin
        if (alloc_en[port] && {alloc_set[4*port +: 4], alloc_way[2*port +: 2]} == 6'(line)) begin
          tags[line] <= alloc_tag[TAG_WIDTH*port +: TAG_WIDTH];
        end
      end
    end
  end

  // LINE FLAGS
  always_comb begin
    valid_next = line_valid;
    pending_next = line_pending;
    if (invalidate) begin
      valid_next = '0;
    end
    if (complete_en) begin
      valid_next[{complete_set, complete_way}] = 1'b1;
      pending_next[{complete_set, complete_way}] = 1'b0;
    end
    for (int port = 0; port < 4; port++) begin
      if (alloc_en[port]) begin
        valid_next[{alloc_set[4*port +: 4], alloc_way[2*port +: 2]}] = 1'b0;
        pending_next[{alloc_set[4*port +: 4], alloc_way[2*port +: 2]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      line_pending <= '0;
    end else begin
      line_valid <= valid_next;
      line_pending <= pending_next;
    end
  end

  // COMPARE
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      look_hit[port] = 1'b0;
      look_pending[port] = 1'b0;
      look_way[2*port +: 2] = 2'd0;
      for (int way = 0; way < 4; way++) begin
        if (tags[{look_set[4*port +: 4], 2'(way)}] == look_tag[TAG_WIDTH*port +: TAG_WIDTH]) begin
          if (line_valid[{look_set[4*port +: 4], 2'(way)}]) begin
            look_hit[port] = 1'b1;
            look_way[2*port +: 2] = look_way[2*port +: 2] | 2'(way);
          end
          if (line_pending[{look_set[4*port +: 4], 2'(way)}]) begin
            look_pending[port] = 1'b1;
            look_way[2*port +: 2] = look_way[2*port +: 2] | 2'(way);
          end
        end
      end
    end
  end

  // ASSERTIONS
  logic duplicate_tag;

  always_comb begin
    duplicate_tag = 1'b0;
    for (int set = 0; set < 16; set++) begin
      for (int first = 0; first < 3; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if ((line_valid[4*set+first] || line_pending[4*set+first])
              && (line_valid[4*set+second] || line_pending[4*set+second])
              && tags[4*set+first] == tags[4*set+second]) begin
            duplicate_tag = 1'b1;
          end
        end
      end
    end
  end

  // A line is never valid and pending at once, and no tile sits in two ways of a set.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !duplicate_tag);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (line_valid & line_pending) == 64'd0);

endmodule
