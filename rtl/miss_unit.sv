// Allocate stage, line state, request table, fill sequencer, slot state and bank-read issue.
module miss_unit (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // LOOKUP RESULT
  input  logic          lk_valid,
  input  logic [1:0]    lk_kind,
  input  logic [6:0]    lk_slot,
  input  logic [1:0]    lk_material,
  input  logic [7:0]    lk_frac,
  input  logic [3:0]    lk_parity,
  input  logic [7:0]    lk_uniq,
  input  logic [31:0]   lk_set,
  input  logic [15:0]   lk_quad,
  input  logic [63:0]   lk_fine_tag,
  input  logic [47:0]   lk_coarse_tag,
  input  logic [7:0]    lk_hit,
  input  logic [7:0]    lk_pending,
  input  logic [15:0]   lk_way,
  input  logic [31:0]   lk_prev_set_eq,
  input  logic [31:0]   lk_prev_tag_eq,
  input  logic [7:0]    lk_done_set_eq,

  // LINE FLAGS AND UPDATES
  input  logic [127:0]  line_valid,
  input  logic [127:0]  line_pending,
  output logic [7:0]    alloc_en,
  output logic [15:0]   alloc_way,

  // RE-LOOKUP
  input  logic [6:0]    oldest_slot,
  output logic          lookup_rd_en,
  output logic [6:0]    lookup_rd_slot,
  output logic [1:0]    lookup_rd_kind,
  input  logic          lookup_rd_grant,
  output logic          retry_pending,

  // REQUEST PORT
  output logic          req_valid,
  input  logic          req_ready,
  output logic [47:0]   req_data,
  input  logic [383:0]  cfg_base,

  // FILL SEQUENCER
  input  logic          fill_valid,
  input  logic          fill_ready,
  output logic          fill_push,
  output logic          fill_push_grid,
  output logic [3:0]    fill_push_set,
  output logic [1:0]    fill_push_way,
  output logic [1:0]    fill_push_quad,
  output logic [4:0]    fill_push_entry,
  input  logic [1:0]    fill_complete,        // per grid, fine in bit 0
  input  logic [7:0]    fill_complete_set,
  input  logic [3:0]    fill_complete_way,
  input  logic [9:0]    fill_complete_entry,

  // BANK READS
  input  logic          blend_credit,
  output logic          rd_en,
  output logic          rd_grid,
  output logic [6:0]    rd_slot,
  output logic [1:0]    rd_material,
  output logic [3:0]    rd_frac,
  output logic [1:0]    rd_parity,
  output logic [31:0]   rd_word,          // {set, way, quad} of taps t00, t10, t01, t11

  // STATUS
  output logic [4:0]    stat_entries,
  output logic          fill_error
);

  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_READY = 2'd2;
  localparam int ENTRIES = 24;

  // LINE STATE
  logic [7:0]   pin_count [128];      // index {grid, set, way}, linear-feedback count
  logic [1:0]   lru_age [128];        // 3 is least recently used
  logic [127:0] line_pinned;         // pin count above zero

  // TAP FIELDS
  logic [3:0]  tap_set [8];
  logic [15:0] tap_tag [8];
  logic [1:0]  tap_way [8];
  logic [1:0]  tap_quad [8];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      tap_set[tap] = lk_set[4*tap +: 4];
      tap_way[tap] = lk_way[2*tap +: 2];
      tap_quad[tap] = lk_quad[2*tap +: 2];
      if (tap < 4) begin
        tap_tag[tap] = lk_fine_tag[16*tap +: 16];
      end else begin
        tap_tag[tap] = {4'd0, lk_coarse_tag[12*(tap-4) +: 12]};
      end
    end
  end

  // PREVIOUS ALLOCATE AND COMPLETION
  logic [7:0]  prev_new;
  logic [1:0]  prev_way [8];
  logic [1:0]  prev_complete;
  logic [3:0]  prev_complete_way;

  // CORRECTED LOOKUP
  // The compare ran one cycle before this stage: a hit on a way that the
  // previous allocate took is a miss, a miss on a tile that it took joins
  // that line, and a pending line finished now or one cycle ago is a hit.
  // The set and tag compares against the previous lookup arrive registered.
  logic [7:0] class_hit;
  logic [7:0] class_pending;
  logic [7:0] class_miss;
  logic [1:0] class_way [8];
  logic [7:0] prev_match;
  logic [1:0] prev_match_way [8];
  logic [7:0] prev_match_tag;

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      prev_match[tap] = 1'b0;
      prev_match_way[tap] = 2'd0;
      prev_match_tag[tap] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (prev_new[4*(tap/4)+other] && lk_prev_set_eq[4*tap+other]) begin
          prev_match[tap] = 1'b1;
          prev_match_way[tap] = prev_way[4*(tap/4)+other];
          prev_match_tag[tap] = lk_prev_tag_eq[4*tap+other];
        end
      end

      class_hit[tap] = lk_hit[tap];
      class_pending[tap] = lk_pending[tap];
      class_way[tap] = tap_way[tap];

      if (lk_hit[tap] && prev_match[tap] && tap_way[tap] == prev_match_way[tap]) begin
        class_hit[tap] = 1'b0;
      end

      if (!lk_hit[tap] && !lk_pending[tap] && prev_match[tap] && prev_match_tag[tap]) begin
        class_pending[tap] = 1'b1;
        class_way[tap] = prev_match_way[tap];
      end

      if (lk_pending[tap]
          && ((fill_complete[tap/4] && fill_complete_set[4*(tap/4) +: 4] == tap_set[tap]
               && fill_complete_way[2*(tap/4) +: 2] == tap_way[tap])
              || (prev_complete[tap/4] && lk_done_set_eq[tap]
                  && prev_complete_way[2*(tap/4) +: 2] == tap_way[tap]))) begin
        class_pending[tap] = 1'b0;
        class_hit[tap] = 1'b1;
      end

      class_miss[tap] = !class_hit[tap] && !class_pending[tap];
    end
  end

  // VICTIMS
  // Each set's victim depends on line state alone, so it is found beside the
  // corrections and only then picked by the tap's set: an invalid way first,
  // else the least recently used way that is neither pinned nor pending.
  logic [31:0] set_victim_found;
  logic [1:0]  set_victim_way [32];
  logic [1:0]  set_victim_age [32];
  logic [3:0]  set_eligible [32];
  logic [7:0]  victim_found;
  logic [1:0]  victim_way [8];

  always_comb begin
    for (int set = 0; set < 32; set++) begin
      set_victim_found[set] = 1'b0;
      set_victim_way[set] = 2'd0;
      set_victim_age[set] = 2'd0;
      for (int way = 0; way < 4; way++) begin
        set_eligible[set][way] = !line_pinned[4*set+way] && !line_pending[4*set+way];
        if (set_eligible[set][way] && (!set_victim_found[set] || lru_age[4*set+way] > set_victim_age[set])) begin
          set_victim_found[set] = 1'b1;
          set_victim_way[set] = 2'(way);
          set_victim_age[set] = lru_age[4*set+way];
        end
      end
      for (int way = 3; way >= 0; way--) begin
        if (set_eligible[set][way] && !line_valid[4*set+way]) begin
          set_victim_way[set] = 2'(way);
        end
      end
    end
    for (int tap = 0; tap < 8; tap++) begin
      victim_found[tap] = set_victim_found[{1'(tap / 4), tap_set[tap]}];
      victim_way[tap] = set_victim_way[{1'(tap / 4), tap_set[tap]}];
    end
  end

  // ALLOCATE DECISION
  logic [7:0] alloc_tap;
  logic [3:0] alloc_need;
  logic [3:0] alloc_rank [8];
  logic [4:0] alloc_id [8];
  logic [4:0] entries_used;
  logic [4:0] entries_free;
  logic [4:0] tail_ptr;
  logic       victims_ok;
  logic       retry_waiting;
  logic       lookup_first;
  logic       lookup_ready;
  logic       alloc_ok;
  logic       alloc_fail;
  logic       all_hit;
  logic [1:0] final_way [8];
  logic [6:0] final_line [8];

  assign alloc_tap = lk_uniq & class_miss;
  assign victims_ok = (alloc_tap & ~victim_found) == 8'd0;
  assign lookup_first = lk_valid && lk_kind != KIND_READY;
  assign lookup_ready = lk_valid && lk_kind == KIND_READY;
  // Hits take new entries in age order: a new hit that needs entries yields
  // while an older one waits for its retry.
  assign alloc_ok = lookup_first && victims_ok && 5'(alloc_need) <= entries_free
                    && (alloc_need == 4'd0 || lk_kind == KIND_RETRY || !retry_waiting);
  assign alloc_fail = lookup_first && !alloc_ok;
  assign all_hit = (lk_uniq & ~class_hit) == 8'd0;

  always_comb begin
    alloc_need = 4'd0;
    for (int tap = 0; tap < 8; tap++) begin
      alloc_rank[tap] = alloc_need;
      alloc_need = alloc_need + 4'(alloc_tap[tap]);
    end
    for (int tap = 0; tap < 8; tap++) begin
      if (5'(tail_ptr) + 5'(alloc_rank[tap]) >= 5'(ENTRIES)) begin
        alloc_id[tap] = tail_ptr + 5'(alloc_rank[tap]) - 5'(ENTRIES);
      end else begin
        alloc_id[tap] = tail_ptr + 5'(alloc_rank[tap]);
      end
      final_way[tap] = class_miss[tap] ? victim_way[tap] : class_way[tap];
      final_line[tap] = {1'(tap / 4), tap_set[tap], final_way[tap]};
    end
  end

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      alloc_en[tap] = alloc_ok && alloc_tap[tap];
      alloc_way[2*tap +: 2] = victim_way[tap];
    end
  end

  // ISSUE QUEUE
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  logic [6:0]  queue_slot [2];
  logic [1:0]  queue_material [2];
  logic [7:0]  queue_frac [2];
  logic [3:0]  queue_parity [2];
  logic [7:0]  queue_uniq [2];
  logic [63:0] queue_word [2];
  logic        issue_phase;         // set between the fine and the coarse read
  logic [1:0]  credits;
  logic        issue_start;
  logic        issue_pop;
  logic        queue_space;
  logic        queue_push;
  logic        mark_waiting;
  logic [63:0] push_word;

  assign issue_start = queue_count != 2'd0 && !issue_phase && credits != 2'd0;
  assign issue_pop = issue_phase;
  assign queue_space = queue_count != 2'd2 || issue_pop;
  assign queue_push = ((alloc_ok && all_hit) || lookup_ready) && queue_space;
  assign mark_waiting = (alloc_ok && !(all_hit && queue_space)) || (lookup_ready && !queue_space);

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      push_word[8*tap +: 8] = {tap_set[tap], class_way[tap], tap_quad[tap]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      issue_phase <= 1'b0;
      credits <= 2'd2;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(issue_pop);
      queue_head <= queue_head ^ issue_pop;
      queue_tail <= queue_tail ^ queue_push;
      issue_phase <= issue_start;
      credits <= credits - 2'(issue_start) + 2'(blend_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_tail] <= lk_slot;
      queue_material[queue_tail] <= lk_material;
      queue_frac[queue_tail] <= lk_frac;
      queue_parity[queue_tail] <= lk_parity;
      queue_uniq[queue_tail] <= lk_uniq;
      queue_word[queue_tail] <= push_word;
    end
  end

  // BANK READS
  assign rd_en = issue_start || issue_phase;
  assign rd_grid = issue_phase;
  assign rd_slot = queue_slot[queue_head];
  assign rd_material = queue_material[queue_head];
  assign rd_frac = issue_phase ? queue_frac[queue_head][7:4] : queue_frac[queue_head][3:0];
  assign rd_parity = issue_phase ? queue_parity[queue_head][3:2] : queue_parity[queue_head][1:0];
  assign rd_word = issue_phase ? queue_word[queue_head][63:32] : queue_word[queue_head][31:0];

  // PIN COUNTS
  // A hit pins each of its lines once at allocation, and a grid's read
  // releases that grid's lines. A count moves by one a cycle and is only
  // compared with zero and one, so it steps through an 8-bit XNOR
  // linear-feedback sequence (taps 8, 6, 5, 4) from all-zero instead of
  // counting in binary. It never passes 128, and the sequence has 255 states.
  function automatic logic [7:0] pin_up(input logic [7:0] count);
    return {count[6:0], ~(count[7] ^ count[5] ^ count[4] ^ count[3])};
  endfunction

  function automatic logic [7:0] pin_down(input logic [7:0] count);
    return {~(count[0] ^ count[6] ^ count[5] ^ count[4]), count[7:1]};
  endfunction

  function automatic logic [7:0] pin_steps(input int steps);
    pin_steps = 8'd0;
    for (int step = 0; step < steps; step++) begin
      pin_steps = pin_up(pin_steps);
    end
  endfunction

  localparam logic [7:0] PIN_ONE = pin_steps(1);
  localparam logic [7:0] PIN_MOST = pin_steps(128);

  logic [127:0] pin_inc;
  logic [127:0] pin_dec;
  logic         pin_zero;
  logic [3:0]   read_uniq;

  assign read_uniq = issue_phase ? queue_uniq[queue_head][7:4] : queue_uniq[queue_head][3:0];

  always_comb begin
    pin_inc = '0;
    pin_dec = '0;
    for (int tap = 0; tap < 8; tap++) begin
      if (alloc_ok && lk_uniq[tap]) begin
        pin_inc[final_line[tap]] = 1'b1;
      end
    end
    for (int tap = 0; tap < 4; tap++) begin
      if (rd_en && read_uniq[tap]) begin
        pin_dec[{rd_grid, rd_word[8*tap+7 -: 6]}] = 1'b1;
      end
    end
  end

  always_comb begin
    pin_zero = 1'b0;
    for (int line = 0; line < 128; line++) begin
      if (pin_dec[line] && !pin_inc[line] && pin_count[line] == PIN_ONE) begin
        pin_zero = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 128; line++) begin
      if (reset) begin
        pin_count[line] <= 8'd0;
        line_pinned[line] <= 1'b0;
      end else if (pin_inc[line] && !pin_dec[line]) begin
        pin_count[line] <= pin_up(pin_count[line]);
        line_pinned[line] <= 1'b1;
      end else if (pin_dec[line] && !pin_inc[line]) begin
        pin_count[line] <= pin_down(pin_count[line]);
        line_pinned[line] <= pin_count[line] != PIN_ONE;
      end
    end
  end

  // LRU AGES
  logic [31:0] touch;
  logic [1:0]  touch_way [32];

  always_comb begin
    touch = '0;
    for (int set = 0; set < 32; set++) begin
      touch_way[set] = 2'd0;
    end
    for (int tap = 0; tap < 8; tap++) begin
      if (alloc_ok && lk_uniq[tap]) begin
        touch[final_line[tap][6:2]] = 1'b1;
        touch_way[final_line[tap][6:2]] = final_way[tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 32; set++) begin
      for (int way = 0; way < 4; way++) begin
        if (reset) begin
          lru_age[4*set+way] <= 2'(way);
        end else if (touch[set] && touch_way[set] == 2'(way)) begin
          lru_age[4*set+way] <= 2'd0;
        end else if (touch[set] && lru_age[4*set+way] < lru_age[{5'(set), touch_way[set]}]) begin
          lru_age[4*set+way] <= lru_age[4*set+way] + 2'd1;
        end
      end
    end
  end

  // PREVIOUS ALLOCATE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      prev_new <= 8'd0;
      prev_complete <= 2'd0;
    end else begin
      prev_new <= alloc_en;
      prev_complete <= fill_complete;
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 8; tap++) begin
      prev_way[tap] <= victim_way[tap];
    end
    prev_complete_way <= fill_complete_way;
  end

  // REQUEST TABLE
  logic       entry_grid [ENTRIES];
  logic [1:0] entry_material [ENTRIES];
  logic [8:0] entry_tile_u [ENTRIES];
  logic [8:0] entry_tile_v [ENTRIES];
  logic [1:0] entry_way [ENTRIES];
  logic [ENTRIES-1:0] entry_open;   // allocated, tile not complete
  logic [4:0] send_ptr;
  logic [4:0] receive_ptr;
  logic [4:0] head_ptr;
  logic [4:0] entries_unsent;
  logic [4:0] entries_outstanding;
  logic [3:0] alloc_count;
  logic [4:0] tail_sum;

  logic [ENTRIES-1:0] alloc_opens;

  assign alloc_count = alloc_ok ? alloc_need : 4'd0;

  always_comb begin
    alloc_opens = '0;
    for (int tap = 0; tap < 8; tap++) begin
      if (alloc_en[tap]) begin
        alloc_opens[alloc_id[tap]] = 1'b1;
      end
    end
  end
  assign tail_sum = tail_ptr + 5'(alloc_count);

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 8; tap++) begin
      if (alloc_en[tap]) begin
        entry_grid[alloc_id[tap]] <= 1'(tap / 4);
        entry_way[alloc_id[tap]] <= victim_way[tap];
        if (tap < 4) begin
          entry_material[alloc_id[tap]] <= tap_tag[tap][15:14];
          entry_tile_u[alloc_id[tap]] <= {tap_tag[tap][6:0], tap_set[tap][1:0]};
          entry_tile_v[alloc_id[tap]] <= {tap_tag[tap][13:7], tap_set[tap][3:2]};
        end else begin
          entry_material[alloc_id[tap]] <= tap_tag[tap][11:10];
          entry_tile_u[alloc_id[tap]] <= {2'd0, tap_tag[tap][4:0], tap_set[tap][1:0]};
          entry_tile_v[alloc_id[tap]] <= {2'd0, tap_tag[tap][9:5], tap_set[tap][3:2]};
        end
      end
    end
  end

  // REQUEST PORT
  logic        send;
  logic        req_sent;
  logic [47:0] send_base;
  logic [47:0] send_offset;

  assign send = entries_unsent != 5'd0 && (!req_valid || req_ready);
  assign req_sent = req_valid && req_ready;
  assign send_base = cfg_base[48*{entry_material[send_ptr], entry_grid[send_ptr]} +: 48];

  always_comb begin
    if (entry_grid[send_ptr]) begin
      send_offset = {27'd0, entry_tile_v[send_ptr][6:0], entry_tile_u[send_ptr][6:0], 7'd0};
    end else begin
      send_offset = {23'd0, entry_tile_v[send_ptr], entry_tile_u[send_ptr], 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else if (send) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      req_data <= send_base + send_offset;
    end
  end

  // FILL SEQUENCER
  logic       fill_transfer;
  logic [1:0] receive_beat;
  logic       receive_last;

  assign fill_transfer = fill_valid && fill_ready;
  assign fill_push = fill_transfer && entries_outstanding != 5'd0;
  assign receive_last = fill_push && receive_beat == 2'd3;
  assign fill_push_grid = entry_grid[receive_ptr];
  assign fill_push_set = {entry_tile_v[receive_ptr][1:0], entry_tile_u[receive_ptr][1:0]};
  assign fill_push_way = entry_way[receive_ptr];
  assign fill_push_quad = receive_beat;
  assign fill_push_entry = receive_ptr;

  // ENTRY RELEASE
  // The two grids write their beats independently, so tiles can complete out
  // of table order. An entry is marked done at completion and freed once it
  // reaches the head.
  logic [ENTRIES-1:0] entry_done;
  logic               head_free;

  assign head_free = entry_done[head_ptr];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset) begin
        entry_done[entry] <= 1'b0;
      end else if ((fill_complete[0] && fill_complete_entry[4:0] == 5'(entry))
                   || (fill_complete[1] && fill_complete_entry[9:5] == 5'(entry))) begin
        entry_done[entry] <= 1'b1;
      end else if (head_free && head_ptr == 5'(entry)) begin
        entry_done[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset) begin
        entry_open[entry] <= 1'b0;
      end else if ((fill_complete[0] && fill_complete_entry[4:0] == 5'(entry))
                   || (fill_complete[1] && fill_complete_entry[9:5] == 5'(entry))) begin
        entry_open[entry] <= 1'b0;
      end else if (alloc_opens[entry]) begin
        entry_open[entry] <= 1'b1;
      end
    end
  end

  // TABLE POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_ptr <= 5'd0;
      send_ptr <= 5'd0;
      receive_ptr <= 5'd0;
      head_ptr <= 5'd0;
      receive_beat <= 2'd0;
      entries_used <= 5'd0;
      entries_free <= 5'(ENTRIES);
      entries_unsent <= 5'd0;
      entries_outstanding <= 5'd0;
      fill_error <= 1'b0;
    end else begin
      tail_ptr <= tail_sum >= 5'(ENTRIES) ? tail_sum - 5'(ENTRIES) : tail_sum;
      if (send) begin
        send_ptr <= send_ptr == 5'(ENTRIES-1) ? 5'd0 : send_ptr + 5'd1;
      end
      if (receive_last) begin
        receive_ptr <= receive_ptr == 5'(ENTRIES-1) ? 5'd0 : receive_ptr + 5'd1;
      end
      if (head_free) begin
        head_ptr <= head_ptr == 5'(ENTRIES-1) ? 5'd0 : head_ptr + 5'd1;
      end
      receive_beat <= receive_beat + 2'(fill_push);
      entries_used <= entries_used + 5'(alloc_count) - 5'(head_free);
      entries_free <= entries_free - 5'(alloc_count) + 5'(head_free);
      entries_unsent <= entries_unsent + 5'(alloc_count) - 5'(send);
      entries_outstanding <= entries_outstanding + 5'(req_sent) - 5'(receive_last);
      fill_error <= fill_transfer && entries_outstanding == 5'd0;
    end
  end

  assign stat_entries = entries_used;

  // ENTRIES TO WAIT FOR
  // A pending line has exactly one open entry, so a pending tap finds it by
  // grid, set and way. Each grid completes its tiles in table order, so a
  // hit waits only for its youngest entry in each grid: its last new entry
  // there, else the youngest open entry that its pending taps found.
  logic [ENTRIES-1:0] entry_upper;
  logic [ENTRIES-1:0] pending_found [2];
  logic [ENTRIES-1:0] pending_lower;
  logic [4:0]         pending_youngest [2];
  logic [4:0]         alloc_last [2];
  logic [4:0]         alloc_sum [2];
  logic [1:0]         alloc_grid;
  logic [4:0]         load_entry [2];
  logic [1:0]         load_wait;

  always_comb begin
    for (int grid = 0; grid < 2; grid++) begin
      pending_found[grid] = '0;
    end
    for (int tap = 0; tap < 8; tap++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (lk_uniq[tap] && class_pending[tap] && entry_open[entry] && entry_grid[entry] == 1'(tap / 4)
            && {entry_tile_v[entry][1:0], entry_tile_u[entry][1:0]} == tap_set[tap]
            && entry_way[entry] == class_way[tap]) begin
          pending_found[tap / 4][entry] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_upper[entry] = 5'(entry) >= head_ptr;
    end
    for (int grid = 0; grid < 2; grid++) begin
      pending_youngest[grid] = 5'd0;
      pending_lower = pending_found[grid] & ~entry_upper;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pending_lower == '0 && pending_found[grid][entry]) begin
          pending_youngest[grid] = 5'(entry);
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pending_lower[entry]) begin
          pending_youngest[grid] = 5'(entry);
        end
      end
    end
  end

  assign alloc_grid[0] = alloc_tap[3:0] != 4'd0;
  assign alloc_grid[1] = alloc_tap[7:4] != 4'd0;
  assign alloc_sum[0] = tail_ptr + 5'(alloc_rank[4]) - 5'd1;
  assign alloc_sum[1] = tail_ptr + 5'(alloc_need) - 5'd1;

  always_comb begin
    for (int grid = 0; grid < 2; grid++) begin
      alloc_last[grid] = alloc_sum[grid] >= 5'(ENTRIES) ? alloc_sum[grid] - 5'(ENTRIES) : alloc_sum[grid];
      load_entry[grid] = alloc_grid[grid] ? alloc_last[grid] : pending_youngest[grid];
      load_wait[grid] = !all_hit && (alloc_grid[grid] || pending_found[grid] != '0);
    end
  end

  // SLOT STATE
  logic [127:0] slot_waiting;
  logic [127:0] slot_retry;
  logic [4:0]   wait_entry [128][2];  // youngest entry waited for, by grid
  logic [1:0]   wait_on [128];        // still waiting for wait_entry
  logic [127:0] slot_ready;

  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      slot_ready[slot] = slot_waiting[slot] && wait_on[slot] == 2'd0;
    end
  end

  // OLDEST-FIRST SELECT
  // Age counts from the oldest slot in flight: the first flagged slot at or
  // above it goes, else the first one below it. The choice is one-hot, from
  // a prefix OR, so that clearing the flag needs no decoder.
  function automatic logic [127:0] first_set(input logic [127:0] flags);
    logic [127:0] below;
    below = flags << 1;
    for (int shift = 1; shift < 128; shift = 2 * shift) begin
      below = below | (below << shift);
    end
    return flags & ~below;
  endfunction

  function automatic logic [6:0] encode(input logic [127:0] one_hot);
    encode = 7'd0;
    for (int slot = 0; slot < 128; slot++) begin
      if (one_hot[slot]) begin
        encode = encode | 7'(slot);
      end
    end
  endfunction

  logic [127:0] age_mask;
  logic         ready_room;
  logic [127:0] select_flags;
  logic [127:0] select_upper;
  logic [127:0] select_grant;

  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      age_mask[slot] = 7'(slot) >= oldest_slot;
    end
  end

  // One select serves both: a cycle plans a ready hit whenever it can, and a
  // retry only otherwise.
  assign select_flags = ready_room ? slot_ready : slot_retry;
  assign select_upper = select_flags & age_mask;
  assign select_grant = select_upper != '0 ? first_set(select_upper) : first_set(select_flags);

  logic       plan_load;
  logic       plan_ready;
  logic       plan_retry;
  logic [1:0] relookups_in_flight;   // ready hits between plan and allocate
  logic       retry_any;
  logic       retry_event;
  logic       retry_in_flight;       // a retry between plan and allocate

  assign retry_any = slot_retry != '0;
  assign plan_load = !lookup_rd_en || lookup_rd_grant;

  // A ready hit is planned only when the issue queue will have room for it,
  // so that re-lookups do not circle while the queue is full.
  assign ready_room = slot_ready != '0 && 3'(queue_count) + 3'(relookups_in_flight) < 3'd2;
  assign plan_ready = plan_load && ready_room;
  // One retry at a time, so that a younger hit never takes the entries that
  // the oldest one is waiting for.
  assign plan_retry = plan_load && !plan_ready && retry_pending && retry_any && !retry_in_flight;
  assign retry_waiting = retry_any || retry_in_flight;
  // Entries free in table order one cycle or more after their completion, so
  // a freed entry also sets the request.
  assign retry_event = fill_complete != 2'd0 || head_free || pin_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_rd_en <= 1'b0;
      retry_pending <= 1'b0;
      relookups_in_flight <= 2'd0;
      retry_in_flight <= 1'b0;
    end else begin
      if (plan_retry) begin
        retry_in_flight <= 1'b1;
      end else if (lk_valid && lk_kind == KIND_RETRY) begin
        retry_in_flight <= 1'b0;
      end
      if (plan_load) begin
        lookup_rd_en <= plan_ready || plan_retry;
      end
      retry_pending <= retry_event || (retry_pending && !plan_retry && (retry_any || alloc_fail));
      relookups_in_flight <= relookups_in_flight + 2'(plan_ready) - 2'(lookup_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (plan_ready) begin
      lookup_rd_slot <= encode(select_grant);
      lookup_rd_kind <= KIND_READY;
    end else if (plan_retry) begin
      lookup_rd_slot <= encode(select_grant);
      lookup_rd_kind <= KIND_RETRY;
    end
  end

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 128; slot++) begin
      if (reset) begin
        slot_waiting[slot] <= 1'b0;
        slot_retry[slot] <= 1'b0;
      end else begin
        if (mark_waiting && lk_slot == 7'(slot)) begin
          slot_waiting[slot] <= 1'b1;
        end else if (plan_ready && select_grant[slot]) begin
          slot_waiting[slot] <= 1'b0;
        end
        if (alloc_fail && lk_slot == 7'(slot)) begin
          slot_retry[slot] <= 1'b1;
        end else if (plan_retry && select_grant[slot]) begin
          slot_retry[slot] <= 1'b0;
        end
      end
    end
  end

  // Each slot's entries are clocked only when the slot is marked waiting. The
  // flags are not gated, since completions clear them. Neither is reset, because
  // they are read only while the slot waits.
  logic [127:0] wait_load;
  logic [127:0] wait_clk;

  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      wait_load[slot] = mark_waiting && lk_slot == 7'(slot);
    end
  end

  for (genvar slot = 0; slot < 128; slot++) begin : g_wait
    clock_gate u_gate (
      .clk         (clk),
      .enable      (wait_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (wait_clk[slot])
    );

    logic [4:0] entry [2];

    always_ff @(posedge wait_clk[slot]) begin
      entry <= load_entry;
    end

    assign wait_entry[slot] = entry;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 128; slot++) begin
      for (int grid = 0; grid < 2; grid++) begin
        if (wait_load[slot]) begin
          wait_on[slot][grid] <= load_wait[grid];
        end else if (fill_complete[grid] && fill_complete_entry[5*grid +: 5] == wait_entry[slot][grid]) begin
          wait_on[slot][grid] <= 1'b0;
        end
      end
    end
  end

  // ASSERTIONS
  logic [ENTRIES-1:0] entry_live;
  logic               wait_dead;
  logic               pin_wrap;
  logic [4:0]         entry_age;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_age = 5'(entry) >= head_ptr ? 5'(entry) - head_ptr : 5'(entry) + 5'(ENTRIES) - head_ptr;
      entry_live[entry] = entry_age < entries_used;
    end
    wait_dead = 1'b0;
    for (int slot = 0; slot < 128; slot++) begin
      for (int grid = 0; grid < 2; grid++) begin
        if (slot_waiting[slot] && wait_on[slot][grid]
            && (!entry_open[wait_entry[slot][grid]] || entry_grid[wait_entry[slot][grid]] != 1'(grid))) begin
          wait_dead = 1'b1;
        end
      end
    end
    pin_wrap = 1'b0;
    for (int line = 0; line < 128; line++) begin
      if ((pin_inc[line] && !pin_dec[line] && pin_count[line] == PIN_MOST)
          || (pin_dec[line] && !pin_inc[line] && pin_count[line] == 8'd0)) begin
        pin_wrap = 1'b1;
      end
    end
  end

  // Each pending tap after the corrections finds exactly one open entry, an
  // open entry is live, and no slot starts to wait for an entry that
  // completes in the same cycle.
  logic       pending_lost;
  logic       open_dead;
  logic       load_completing;
  logic [4:0] open_matches;

  always_comb begin
    pending_lost = 1'b0;
    for (int tap = 0; tap < 8; tap++) begin
      open_matches = 5'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_open[entry] && entry_grid[entry] == 1'(tap / 4)
            && {entry_tile_v[entry][1:0], entry_tile_u[entry][1:0]} == tap_set[tap]
            && entry_way[entry] == class_way[tap]) begin
          open_matches = open_matches + 5'd1;
        end
      end
      if (mark_waiting && lk_uniq[tap] && class_pending[tap] && open_matches != 5'd1) begin
        pending_lost = 1'b1;
      end
    end
    open_dead = (entry_open & ~entry_live) != '0;
    load_completing = 1'b0;
    for (int grid = 0; grid < 2; grid++) begin
      if (mark_waiting && load_wait[grid] && fill_complete[grid]
          && fill_complete_entry[5*grid +: 5] == load_entry[grid]) begin
        load_completing = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !wait_dead);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !pending_lost);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !open_dead);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !load_completing);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !pin_wrap);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !lookup_ready || class_hit == 8'hFF);
  logic complete_wrong;

  always_comb begin
    complete_wrong = 1'b0;
    for (int grid = 0; grid < 2; grid++) begin
      if (fill_complete[grid]
          && (entry_grid[fill_complete_entry[5*grid +: 5]] != 1'(grid)
              || entry_way[fill_complete_entry[5*grid +: 5]] != fill_complete_way[2*grid +: 2]
              || {entry_tile_v[fill_complete_entry[5*grid +: 5]][1:0], entry_tile_u[fill_complete_entry[5*grid +: 5]][1:0]}
                 != fill_complete_set[4*grid +: 4]
              || !entry_live[fill_complete_entry[5*grid +: 5]]
              || !entry_open[fill_complete_entry[5*grid +: 5]]
              || entry_done[fill_complete_entry[5*grid +: 5]])) begin
        complete_wrong = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !complete_wrong);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= 2'd2);

endmodule
