// Leaf-state read-modify-write on the two 1R1W macros. A beat reads the word of
// its leaf, updates its half and writes the whole word two cycles after the read.
// The two words still in flight are held here and forwarded by word address
// (leaf[8:1]), because the neighbour leaf shares the word and the read in the
// cycle of a write to the same address is not used. The update also decides the
// staging action, the line tag and the crossing.

module rfc_leaf_state
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear_active,
  input  logic [PART_W-1:0] clear_index,
  input  logic [THRESHOLD_W-1:0] threshold_less_one,
  input  logic pool_empty,

  // beat before the read registers
  input  logic access_next,
  input  logic [LEAF_W-1:0] leaf_next,
  input  logic [1:0] position_next,
  input  logic splittable_next,

  // beat kind in the update stage
  input  logic tuple_beat,
  input  logic commit_beat,
  input  logic flush_beat,

  // update stage results
  output logic [LEAF_W-1:0] leaf,
  output logic [1:0] position,
  output logic crossing,
  output logic stage_store,
  output logic [1:0] stage_slot,
  output logic [1:0] stage_base,
  output logic [1:0] stage_count,
  output logic line_valid,
  output logic line_tuple,
  output line_tag_t line_tag
);

  // read stage
  logic [LEAF_W-1:0] leaf_read;
  logic [1:0] position_read;
  logic splittable_read;

  always_ff @(posedge clk) begin
    leaf_read <= leaf_next;
    position_read <= position_next;
    splittable_read <= splittable_next;
  end

  // words in flight
  logic pending_valid;
  logic [LEAF_W-2:0] pending_word;
  logic [63:0] pending_data;
  logic [63:0] older_data;

  // forward select, newest first
  logic select_pending;
  logic select_older;
  logic select_bank0;
  logic select_bank1;
  logic hit_pending;
  logic hit_older;
  logic splittable;
  logic active;

  assign active = tuple_beat || commit_beat || flush_beat;

  assign hit_pending = active && leaf_read[LEAF_W-1:1] == leaf[LEAF_W-1:1];
  assign hit_older = pending_valid && leaf_read[LEAF_W-1:1] == pending_word;

  always_ff @(posedge clk) begin
    leaf <= leaf_read;
    position <= position_read;
    splittable <= splittable_read;
    select_pending <= hit_pending;
    select_older <= hit_older && !hit_pending;
    select_bank0 <= !hit_pending && !hit_older && !leaf_read[LEAF_W-1];
    select_bank1 <= !hit_pending && !hit_older && leaf_read[LEAF_W-1];
  end

  // macros
  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [6:0] write_address;
  logic [63:0] write_data [2];
  logic [63:0] read_data [2];
  logic [63:0] new_word;

  assign read_bank[0] = access_next && !leaf_next[LEAF_W-1];
  assign read_bank[1] = access_next && leaf_next[LEAF_W-1];
  assign write_bank[0] = clear_active || (active && !leaf[LEAF_W-1]);
  assign write_bank[1] = clear_active || (active && leaf[LEAF_W-1]);
  assign write_address = clear_active ? clear_index : leaf[LEAF_W-2:1];

  // The reset clear sets started in the pool leaves (128 and up), so that a new
  // leaf starts with full lines. Word w of u_leaf_0 holds leaves 2w and 2w + 1.
  leaf_record_t pool_record;
  logic [63:0] clear_data [2];

  always_comb begin
    pool_record = '0;
    pool_record.started = 1'b1;
  end

  assign clear_data[0] = clear_index[PART_W-1] ? {pool_record, pool_record} : '0;
  assign clear_data[1] = {pool_record, pool_record};
  assign write_data[0] = clear_active ? clear_data[0] : new_word;
  assign write_data[1] = clear_active ? clear_data[1] : new_word;

  rfc_sram_leaf u_leaf_0 (
    .clk(clk),
    .rst_n(rst_n),
    .read(read_bank[0]),
    .read_address(leaf_next[LEAF_W-2:1]),
    .write(write_bank[0]),
    .write_address(write_address),
    .write_data(write_data[0]),
    .read_data(read_data[0])
  );

  rfc_sram_leaf u_leaf_1 (
    .clk(clk),
    .rst_n(rst_n),
    .read(read_bank[1]),
    .read_address(leaf_next[LEAF_W-2:1]),
    .write(write_bank[1]),
    .write_address(write_address),
    .write_data(write_data[1]),
    .read_data(read_data[1])
  );

  // current word and record
  logic [63:0] word;
  leaf_record_t record;
  leaf_record_t other;
  leaf_record_t updated;

  assign word = ({64{select_pending}} & pending_data)
              | ({64{select_older}} & older_data)
              | ({64{select_bank0}} & read_data[0])
              | ({64{select_bank1}} & read_data[1]);
  assign record = leaf[0] ? word[63:32] : word[31:0];
  assign other = leaf[0] ? word[31:0] : word[63:32];

  // line length and completion
  logic [1:0] last_slot;
  logic complete;
  logic hold;
  logic release_held;
  logic [COUNT_W-1:0] count_next;
  logic [EPOCH_W-1:0] epoch;
  logic unallocated;
  logic [2:0] slot_sum;
  logic [1:0] free_slot;

  assign last_slot = record.started ? 2'd3 : leaf[1:0];
  assign complete = !record.held && record.fill == last_slot;
  assign count_next = (&record.count) ? record.count : record.count + 1'b1;

  // The staged tuples of a leaf sit in slots base, base + 1 and base + 2, mod 3.
  assign slot_sum = {1'b0, record.base} + {1'b0, record.fill};
  assign free_slot = slot_sum >= 3'd3 ? 2'(slot_sum - 3'd3) : slot_sum[1:0];

  // A commit keeps one or two staged tuples of the split leaf in their slots, held,
  // and the leaf's next tuple in this lane sends them as a partial line while it
  // takes the next free slot. The partial lines of a wave of commits then reach the
  // port spread over the time that the leaves take to refill, not all at once.
  // Three staged tuples leave at the commit, since the next tuple would need their slot.
  assign hold = commit_beat && !record.held && (record.fill == 2'd1 || record.fill == 2'd2);
  assign release_held = tuple_beat && record.held;

  // The n-th commit hands out leaf 127 + n, and the epoch never wraps since the
  // pool holds 384 leaves. A flush step sets started in a leaf still in the pool,
  // so that it starts with full lines when a commit hands it out.
  assign unallocated = {1'b0, leaf} >= {1'b0, epoch} + 10'd128;

  always_comb begin
    updated = record;
    if (release_held) begin
      updated.held = 1'b0;
      updated.base = free_slot;
      updated.fill = 2'd1;
      updated.count = count_next;
      updated.epoch = epoch;
    end else if (tuple_beat) begin
      updated.fill = complete ? 2'd0 : record.fill + 1'b1;
      updated.started = record.started || complete;
      updated.count = count_next;
      updated.epoch = epoch;
    end else if (commit_beat) begin
      updated.held = record.held || hold;
      updated.fill = record.held || hold ? record.fill : 2'd0;
      updated.started = 1'b1;
      updated.count = '0;
    end else begin
      updated.held = 1'b0;
      updated.fill = 2'd0;
      updated.started = unallocated;
    end
  end

  assign new_word = leaf[0] ? {updated, other} : {other, updated};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    pending_word <= leaf[LEAF_W-1:1];
    pending_data <= new_word;
    older_data <= pending_data;
  end

  // The epoch steps as the commit passes this stage, which orders it against
  // the tuples exactly as a step at the map read would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (commit_beat) begin
      epoch <= epoch + 1'b1;
    end
  end

  // staging action and line tag
  // The count is compared in every word that can be forwarded, in parallel with
  // the word select, because the macro data arrives late and the report register
  // is wide.
  logic [1:0] over_pending;
  logic [1:0] over_older;
  logic [1:0] over_bank0;
  logic [1:0] over_bank1;
  logic [1:0] over;

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int COUNT_LSB = 32 * h + RECORD_COUNT_LSB;

    assign over_pending[h] = pending_data[COUNT_LSB +: COUNT_W] >= threshold_less_one;
    assign over_older[h] = older_data[COUNT_LSB +: COUNT_W] >= threshold_less_one;
    assign over_bank0[h] = read_data[0][COUNT_LSB +: COUNT_W] >= threshold_less_one;
    assign over_bank1[h] = read_data[1][COUNT_LSB +: COUNT_W] >= threshold_less_one;
    assign over[h] = (select_pending && over_pending[h])
                   || (select_older && over_older[h])
                   || (select_bank0 && over_bank0[h])
                   || (select_bank1 && over_bank1[h]);
  end

  assign crossing = tuple_beat && splittable && !pool_empty && over[leaf[0]];
  assign stage_store = tuple_beat && !complete;
  assign stage_slot = free_slot;
  assign stage_base = record.base;
  assign stage_count = record.fill;
  assign line_tuple = tuple_beat && complete;
  assign line_valid = line_tuple || release_held
                   || (commit_beat && !record.held && record.fill == 2'd3)
                   || (flush_beat && record.fill != 2'd0);
  assign line_tag.leaf = leaf;
  assign line_tag.epoch = line_tuple ? epoch : record.epoch;
  assign line_tag.count_less_one = line_tuple ? record.fill : record.fill - 1'b1;

endmodule
