// RECORD OF THE FOCUS SLOT
// The record store is a register-file macro and is not in this proof. It is
// taken to return, in the cycle after a granted read, the record last written
// at that slot, where no write to that slot came in the cycle of the read
// (the macro's read rule). The check keeps a copy of the focus slot's record
// and of that copy as it was at the last granted read.
logic [63:0] focus_record;
logic [63:0] focus_record_read;
logic        read_clash;

always_ff @(posedge clk) begin
  if (rec_wr_en && rec_wr_slot == focus_slot) begin
    focus_record <= rec_wr_data;
  end
  if (lookup_rd_grant) begin
    focus_record_read <= focus_record;
    read_clash <= rec_wr_en && rec_wr_slot == lookup_rd_slot;
  end
end

always_comb begin
  if (u_coord_tag.relookup_valid && u_coord_tag.relookup_slot == focus_slot && !read_clash) begin
    store_read: assume (lookup_rd_data == focus_record_read);
  end
end

// TAPS OF A RECORD
// The distinct-tap flags, sets and tags that the lookup path works out from a
// record, written here from the interface's record format.
typedef struct packed {
  logic [7:0]  uniq;
  logic [31:0] set;
  logic [63:0] fine_tag;
  logic [47:0] coarse_tag;
} record_taps_t;

function automatic record_taps_t taps_of(input logic [63:14] record);
  logic [1:0]  material;
  logic [10:0] fine_u;
  logic [10:0] fine_v;
  logic [8:0]  coarse_u;
  logic [8:0]  coarse_v;
  material = record[15:14];
  for (int tap = 0; tap < 4; tap++) begin
    fine_u = record[28:18] + 11'(tap % 2);
    fine_v = record[41:31] + 11'(tap / 2);
    coarse_u = record[52:44] + 9'(tap % 2);
    coarse_v = record[63:55] + 9'(tap / 2);
    taps_of.set[4*tap +: 4] = {fine_v[3:2], fine_u[3:2]};
    taps_of.set[16+4*tap +: 4] = {coarse_v[3:2], coarse_u[3:2]};
    taps_of.fine_tag[16*tap +: 16] = {material, fine_v[10:4], fine_u[10:4]};
    taps_of.coarse_tag[12*tap +: 12] = {material, coarse_v[8:4], coarse_u[8:4]};
  end
  taps_of.uniq[0] = 1'b1;
  taps_of.uniq[1] = record[19:18] == 2'd3;
  taps_of.uniq[2] = record[32:31] == 2'd3;
  taps_of.uniq[3] = taps_of.uniq[1] && taps_of.uniq[2];
  taps_of.uniq[4] = 1'b1;
  taps_of.uniq[5] = record[45:44] == 2'd3;
  taps_of.uniq[6] = record[56:55] == 2'd3;
  taps_of.uniq[7] = taps_of.uniq[5] && taps_of.uniq[6];
endfunction

record_taps_t focus_taps;
record_taps_t look_record_taps;
record_taps_t lookup_record_taps;

assign focus_taps = taps_of(focus_record[63:14]);
assign look_record_taps = '{u_coord_tag.look_uniq, u_coord_tag.look_set, u_coord_tag.look_fine_tag,
                     u_coord_tag.look_coarse_tag};
assign lookup_record_taps = '{lk_uniq, lk_set, lk_fine_tag, lk_coarse_tag};

// RECORD PATH
// Each valid stage of the lookup path that holds the focus slot works from
// the slot's record: a read of the record store holds the copy as it was at
// the read, and no write to the slot comes while it is in the path.
always_comb begin
  if (!reset && u_coord_tag.relookup_valid && u_coord_tag.relookup_slot == focus_slot) begin
    path_read: assert (!read_clash && focus_record_read == focus_record);
  end
  if (!reset && u_coord_tag.src_valid && u_coord_tag.src_slot == focus_slot) begin
    path_source: assert (u_coord_tag.src_record == focus_record[63:14]);
  end
  if (!reset && u_coord_tag.look_valid && u_coord_tag.look_slot == focus_slot) begin
    path_look: assert (look_record_taps == focus_taps);
  end
  if (!reset && lk_valid && lk_slot == focus_slot) begin
    path_lookup: assert (lookup_record_taps == focus_taps);
  end
end
