module wait_rebuild_check (
  input logic          clk,
  input logic          reset,
  input logic          hit_valid,
  input logic [63:0]   hit_data,
  input logic          cfg_enable,
  input logic          cfg_invalidate,
  input logic          retire,
  input logic          lookup_rd_grant,
  input logic [63:0]   lookup_rd_data,
  input logic          req_ready,
  input logic [383:0]  cfg_base,
  input logic          fill_valid,
`ifdef FILL_SOURCE
  input logic [255:0]  fill_data,
  input logic [1:0]    focus_beat,
`else
  input logic          fill_ready,
  input logic [1:0]    fill_complete,
  input logic [7:0]    fill_complete_set,
  input logic [3:0]    fill_complete_way,
  input logic [9:0]    fill_complete_entry,
`endif
  input logic          blend_credit,
  input logic [6:0]    focus_slot,
  input logic [3:0]    focus_set,
  input logic [4:0]    focus_entry,
  input logic [6:0]    focus_line
);

  logic          hit_ready;
  logic [7:0]    stat_inflight;
  logic [6:0]    oldest_slot;
  logic          rec_wr_en;
  logic [6:0]    rec_wr_slot;
  logic [63:0]   rec_wr_data;
  logic          lookup_rd_en;
  logic [6:0]    lookup_rd_slot;
  logic [1:0]    lookup_rd_kind;
  logic          retry_pending;
  logic          lk_valid;
  logic [1:0]    lk_kind;
  logic [6:0]    lk_slot;
  logic [1:0]    lk_material;
  logic [7:0]    lk_frac;
  logic [3:0]    lk_parity;
  logic [7:0]    lk_uniq;
  logic [31:0]   lk_set;
  logic [15:0]   lk_quad;
  logic [63:0]   lk_fine_tag;
  logic [47:0]   lk_coarse_tag;
  logic [7:0]    lk_hit;
  logic [7:0]    lk_pending;
  logic [15:0]   lk_way;
  logic [31:0]   lk_prev_set_eq;
  logic [31:0]   lk_prev_tag_eq;
  logic [7:0]    lk_done_set_eq;
  logic [7:0]    alloc_en;
  logic [15:0]   alloc_way;
  logic [127:0]  line_valid;
  logic [127:0]  line_pending;
  logic          req_valid;
  logic [47:0]   req_data;
  logic          fill_push;
  logic          fill_push_grid;
  logic [3:0]    fill_push_set;
  logic [1:0]    fill_push_way;
  logic [1:0]    fill_push_quad;
  logic [4:0]    fill_push_entry;
  logic          rd_en;
  logic          rd_grid;
  logic [6:0]    rd_slot;
  logic [1:0]    rd_material;
  logic [3:0]    rd_frac;
  logic [1:0]    rd_parity;
  logic [31:0]   rd_word;
  logic [4:0]    stat_entries;
  logic          fill_error;

  // ENVIRONMENT
  // The core reset is high in the first step, and the record buffer grants
  // only a read that was asked for. An invalidate is carried out only while
  // no hit is in flight (interface, Configuration rules). A slot retires only
  // once its result has left, so the oldest slot is then out of the lookup
  // path and the slot state (plan, Interfaces between units, retire).
  logic first_step = 1'b1;
  logic prev_reset = 1'b1;
  logic prev2_reset = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
    prev_reset <= reset;
    prev2_reset <= prev_reset;
  end

  logic [5:0] held;
  logic [6:0] held_slot [6];

  assign held = {lk_valid, u_coord_tag.look_valid, u_coord_tag.src_valid, u_coord_tag.acc_valid,
                 u_coord_tag.relookup_valid, lookup_rd_en};
  assign held_slot[0] = lookup_rd_slot;
  assign held_slot[1] = u_coord_tag.relookup_slot;
  assign held_slot[2] = u_coord_tag.acc_slot;
  assign held_slot[3] = u_coord_tag.src_slot;
  assign held_slot[4] = u_coord_tag.look_slot;
  assign held_slot[5] = lk_slot;

  logic oldest_held;

  always_comb begin
    oldest_held = 1'b0;
    for (int place = 0; place < 6; place++) begin
      if (held[place] && held_slot[place] == oldest_slot) begin
        oldest_held = 1'b1;
      end
    end
  end

  always_comb begin
    if (first_step) begin
      assume (reset);
    end
    grant_asked: assume (!lookup_rd_grant || lookup_rd_en);
    invalidate_idle: assume (!cfg_invalidate || stat_inflight == 8'd0);
    retire_done: assume (!retire || (stat_inflight != 8'd0 && !oldest_held
                                     && !u_miss_unit.slot_waiting[oldest_slot]
                                     && !u_miss_unit.slot_retry[oldest_slot]));
  end

  // FILL SOURCE
  // The fill task takes the completions from the latent cache's fill buffer,
  // fed by the miss unit's fill sequencer, instead of free inputs under the
  // completion rule. Its banks are left out: their read data is free.
`ifdef FILL_SOURCE
  logic          fill_ready;
  logic [1:0]    fill_complete;
  logic [7:0]    fill_complete_set;
  logic [3:0]    fill_complete_way;
  logic [9:0]    fill_complete_entry;
`endif

  // UNITS
  coord_tag u_coord_tag (.*);
  miss_unit u_miss_unit (.*);
`ifdef FILL_SOURCE
  latent_cache u_latent_cache (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .rd_en               (rd_en),
    .rd_grid             (rd_grid),
    .rd_slot             (rd_slot),
    .rd_material         (rd_material),
    .rd_frac             (rd_frac),
    .rd_parity           (rd_parity),
    .rd_word             (rd_word),
    .fill_ready          (fill_ready),
    .fill_data           (fill_data),
    .fill_push           (fill_push),
    .fill_push_grid      (fill_push_grid),
    .fill_push_set       (fill_push_set),
    .fill_push_way       (fill_push_way),
    .fill_push_quad      (fill_push_quad),
    .fill_push_entry     (fill_push_entry),
    .fill_complete       (fill_complete),
    .fill_complete_set   (fill_complete_set),
    .fill_complete_way   (fill_complete_way),
    .fill_complete_entry (fill_complete_entry),
    .tap_valid           (),
    .tap_grid            (),
    .tap_slot            (),
    .tap_material        (),
    .tap_frac            (),
    .tap_data            ()
  );
`endif

  // FOCUS SLOT
  // The slot rules and the wait vector are checked for one free constant
  // slot, which covers every slot and keeps each induction step small.
  logic [6:0] focus_hold;

  always_ff @(posedge clk) begin
    focus_hold <= focus_slot;
  end

  always_comb begin
    if (!first_step) begin
      assume (focus_slot == focus_hold);
    end
  end

  logic focus_waiting;
  logic focus_retry;
  logic focus_held;               // lookup stage holds the waiting focus slot

  assign focus_waiting = u_miss_unit.slot_waiting[focus_slot];
  assign focus_retry = u_miss_unit.slot_retry[focus_slot];
  assign focus_held = !lk_valid && lk_slot == focus_slot && focus_waiting;

  // HELPER RULES
  // Each file is proved with the ones before it taken as proved. The
  // facts files restate the focus rules for every slot and set, and for the
  // lines of the lookup stage's taps.
`include "slot_rules.svh"
`include "slot_facts.svh"
`include "record_rules.svh"
`include "entry_rules.svh"
`include "line_rules.svh"
`include "line_facts.svh"
`include "tap_facts.svh"
`include "store_rules.svh"
`include "ready_rules.svh"
`include "ready_facts.svh"
`include "pin_rules.svh"
`ifdef FILL_SOURCE
`include "fill_rules.svh"
`endif

  // COPY OF THE FOCUS SLOT'S WAIT VECTOR
  // The wait vectors of all 128 slots are cut from the other tasks, which
  // read this copy of the focus slot's vector instead. It is written as the
  // unit writes its vectors, and the shadow task proves it equal to the
  // unit's own vector whenever the slot is waiting.
  logic [23:0] focus_wait;

  always_ff @(posedge clk) begin
    if (u_miss_unit.mark_waiting && lk_slot == focus_slot) begin
      focus_wait <= u_miss_unit.all_hit ? '0 : u_miss_unit.new_wait;
    end else begin
      if (fill_complete[0]) begin
        focus_wait[fill_complete_entry[4:0]] <= 1'b0;
      end
      if (fill_complete[1]) begin
        focus_wait[fill_complete_entry[9:5]] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (!reset && focus_waiting) begin
      shadow_equal: assert (focus_wait == u_miss_unit.slot_wait[focus_slot]);
    end
  end

  // WAIT VECTOR OF THE FOCUS SLOT
  // The vector that the slot keeps, less this cycle's completions, against
  // the one that the lookup stage would write for it now.
  logic [23:0] kept;
  logic [23:0] rebuilt;

  always_comb begin
    kept = focus_wait;
    if (fill_complete[0]) begin
      kept[fill_complete_entry[4:0]] = 1'b0;
    end
    if (fill_complete[1]) begin
      kept[fill_complete_entry[9:5]] = 1'b0;
    end
    rebuilt = u_miss_unit.all_hit ? 24'd0 : u_miss_unit.new_wait;
  end

  // Each entry of the vector stands alone, so one free constant entry is
  // checked, which covers all of them.
  logic [4:0] focus_entry_hold;

  always_ff @(posedge clk) begin
    focus_entry_hold <= focus_entry;
  end

  always_comb begin
    if (!first_step) begin
      assume (focus_entry == focus_entry_hold);
    end
    if (!reset && lk_slot == focus_slot && focus_waiting && !u_miss_unit.mark_waiting) begin
      wait_equal: assert (focus_entry >= 5'd24 || rebuilt[focus_entry] == kept[focus_entry]);
    end
    if (!reset && focus_held) begin
      held_found: assert ((lk_uniq & u_miss_unit.class_miss) == 8'd0);
    end
  end

  // CLASSES OF THE HELD RECORD
  // While the focus slot is held, each distinct tap keeps its line; it stays
  // pending while it was pending or newly taken one cycle earlier and its
  // line does not complete now; and a pending tap keeps the entry that its
  // line waits for. No distinct tap of a valid or held lookup is both hit and
  // pending, and a pending tap's line is pending. The held task proves these
  // rules with the tag arrays, and the wait-vector task takes them in place
  // of the tag arrays, which it cuts.
  logic [7:0] prev_pending;
  logic [6:0] prev_line [8];
  logic [7:0] prev_taken;
  logic [7:0] completing;
  logic [7:0] pending_lines;
  logic [4:0] tap_entry_now [8];
  logic [4:0] tap_entry_was [8];
  logic [7:0] entry_kept;

  always_ff @(posedge clk) begin
    prev_pending <= u_miss_unit.class_pending;
    prev_line <= u_miss_unit.final_line;
    prev_taken <= reset ? 8'd0 : u_miss_unit.alloc_en;
    for (int tap = 0; tap < 8; tap++) begin
      tap_entry_was[tap] <= u_miss_unit.alloc_en[tap] ? u_miss_unit.alloc_id[tap] : tap_entry_now[tap];
    end
  end

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      pending_lines[tap] = line_pending[u_miss_unit.final_line[tap]];
      tap_entry_now[tap] = u_miss_unit.line_entry[u_miss_unit.final_line[tap]];
      entry_kept[tap] = !(lk_uniq[tap] && u_miss_unit.class_pending[tap]) || tap_entry_now[tap] == tap_entry_was[tap];
      completing[tap] = fill_complete[tap/4]
                        && {1'(tap / 4), fill_complete_set[4*(tap/4) +: 4], fill_complete_way[2*(tap/4) +: 2]}
                           == u_miss_unit.final_line[tap];
    end
    if (!reset && (lk_valid || focus_held)) begin
      single_class: assert ((lk_uniq & u_miss_unit.class_hit & u_miss_unit.class_pending) == 8'd0);
      pending_line: assert ((lk_uniq & u_miss_unit.class_pending & ~pending_lines) == 8'd0);
    end
    if (!reset && focus_held) begin
      held_lines: assert (((u_miss_unit.final_line[0] == prev_line[0]) || !lk_uniq[0])
                          && ((u_miss_unit.final_line[1] == prev_line[1]) || !lk_uniq[1])
                          && ((u_miss_unit.final_line[2] == prev_line[2]) || !lk_uniq[2])
                          && ((u_miss_unit.final_line[3] == prev_line[3]) || !lk_uniq[3])
                          && ((u_miss_unit.final_line[4] == prev_line[4]) || !lk_uniq[4])
                          && ((u_miss_unit.final_line[5] == prev_line[5]) || !lk_uniq[5])
                          && ((u_miss_unit.final_line[6] == prev_line[6]) || !lk_uniq[6])
                          && ((u_miss_unit.final_line[7] == prev_line[7]) || !lk_uniq[7]));
      held_pending: assert ((lk_uniq & (u_miss_unit.class_pending ^ ((prev_pending | prev_taken) & ~completing)))
                            == 8'd0);
      held_entries: assert (entry_kept == 8'hFF);
    end
  end

  // THE FOCUS SLOT'S WAIT VECTOR IN THE MUTANT
  // The mutant writes the vector of the slot that the lookup stage holds in
  // every cycle. The check keeps the focus slot's vector as the mutant would
  // write it, and the mutant task proves it equal to the design's while the
  // slot waits. It takes the wait-vector rule for every entry at once, which
  // holds since the focus entry is free.
  logic [23:0] mutant_wait;

  always_ff @(posedge clk) begin
    if (lk_slot == focus_slot) begin
      mutant_wait <= u_miss_unit.all_hit ? '0 : u_miss_unit.new_wait;
    end else begin
      if (fill_complete[0]) begin
        mutant_wait[fill_complete_entry[4:0]] <= 1'b0;
      end
      if (fill_complete[1]) begin
        mutant_wait[fill_complete_entry[9:5]] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (!reset && lk_slot == focus_slot && focus_waiting && !u_miss_unit.mark_waiting) begin
      wait_all: assert (rebuilt == kept);
    end
    if (!reset && focus_waiting) begin
      mutant_equal: assert (mutant_wait == focus_wait);
    end
  end

  // REACHED
  always_comb begin
    if (!reset && focus_held) begin
      held_complete: cover (kept != focus_wait);
      held_last: cover (focus_wait != 24'd0 && kept == 24'd0);
      held_two: cover ($countones(focus_wait) >= 2 && kept != focus_wait);
    end
  end

endmodule
