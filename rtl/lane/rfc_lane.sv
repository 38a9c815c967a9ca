// One lane of the exchange engine. A tuple is hashed to its base partition, reads
// the split map, is rehashed with the seeds of its entry to one of 512 leaves,
// updates that leaf's state and is staged until its line completes, when the line
// goes to the queue. Commit and flush marks travel the same pipeline in empty beats.

module rfc_lane
  import rfc_pkg::*;
#(
  parameter int LINE_CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_commit,
  input  logic in_flush,
  input  logic [TUPLE_W-1:0] in_data,

  input  logic bc_valid,
  input  logic [3:0] bc_addr,
  input  logic [63:0] bc_data,

  output logic xr_valid,
  output logic [PART_W-1:0] xr_part,
  output logic [LEAF_W-1:0] xr_leaf,
  output logic [1:0] xr_pos,
  output logic [63:0] xr_entry,

  output logic ln_valid,
  output logic [LINE_W-1:0] ln_data,
  output logic [TAG_W-1:0] ln_tag,
  input  logic ln_credit,
  output logic [LEVEL_W-1:0] ln_level,

  output logic st_queue_high,
  output logic st_busy,
  output logic st_idle,

  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // Stage s of the beat pipeline is bit or element s. Stage 0 is the input
  // register, the map is read from stage 3 and the leaf state from stage 8.
  localparam int LAST = 9;

  logic [LAST:0] tuple_stage;
  logic [LAST:0] commit_stage;
  logic [LAST:0] flush_stage;
  logic [TUPLE_W-1:0] beat_data [LAST+1];
  logic [PART_W-1:0] partition [3:LAST];
  logic [63:0] entry [5:LAST];

  // configuration
  logic [63:0] base;
  logic [SEEDS-1:0][63:0] seeds;
  logic [THRESHOLD_W-1:0] threshold_less_one;
  logic pool_empty;

  rfc_lane_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .base(base),
    .seeds(seeds),
    .threshold_less_one(threshold_less_one),
    .pool_empty(pool_empty)
  );

  // input register
  rfc_lane_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_commit(in_commit),
    .in_flush(in_flush),
    .in_data(in_data),
    .tuple_beat(tuple_stage[0]),
    .commit_beat(commit_stage[0]),
    .flush_beat(flush_stage[0]),
    .beat_data(beat_data[0])
  );

  // beat pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_stage[LAST:1] <= '0;
      commit_stage[LAST:1] <= '0;
      flush_stage[LAST:1] <= '0;
    end else begin
      tuple_stage[LAST:1] <= tuple_stage[LAST-1:0];
      commit_stage[LAST:1] <= commit_stage[LAST-1:0];
      flush_stage[LAST:1] <= flush_stage[LAST-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= LAST; s++) begin
      beat_data[s] <= beat_data[s-1];
    end
    for (int s = 4; s <= LAST; s++) begin
      partition[s] <= partition[s-1];
    end
    for (int s = 6; s <= LAST; s++) begin
      entry[s] <= entry[s-1];
    end
  end

  // base hash, stages 1 to 3
  logic [PART_W-1:0] hash_partition;

  rfc_mulshift #(
    .OUT_W(PART_W)
  ) u_hash (
    .clk(clk),
    .multiplier(base),
    .key(beat_data[0][KEY_W-1:0]),
    .product_high(hash_partition)
  );

  always_ff @(posedge clk) begin
    partition[3] <= hash_partition;
  end

  // split map, stages 3 to 5
  logic [63:0] seed_level1;
  logic [63:0] seed_left;
  logic [63:0] seed_right;
  logic clear_active;
  logic [PART_W-1:0] clear_index;

  rfc_map u_split_map (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .tuple_beat(tuple_stage[2]),
    .commit_beat(commit_stage[2]),
    .hash_partition(hash_partition),
    .commit_partition(beat_data[2][COMMIT_PART_LSB +: PART_W]),
    .commit_entry(beat_data[2][COMMIT_ENTRY_LSB +: 64]),
    .seeds(seeds),
    .entry(entry[5]),
    .seed_level1(seed_level1),
    .seed_left(seed_left),
    .seed_right(seed_right)
  );

  // rehash, stages 6 to 8
  logic level1_bit;
  logic left_bit;
  logic right_bit;

  rfc_mulshift #(
    .OUT_W(1)
  ) u_rehash_level1 (
    .clk(clk),
    .multiplier(seed_level1),
    .key(beat_data[5][KEY_W-1:0]),
    .product_high(level1_bit)
  );

  rfc_mulshift #(
    .OUT_W(1)
  ) u_rehash_left (
    .clk(clk),
    .multiplier(seed_left),
    .key(beat_data[5][KEY_W-1:0]),
    .product_high(left_bit)
  );

  rfc_mulshift #(
    .OUT_W(1)
  ) u_rehash_right (
    .clk(clk),
    .multiplier(seed_right),
    .key(beat_data[5][KEY_W-1:0]),
    .product_high(right_bit)
  );

  // leaf select into the leaf-state read registers
  logic [LEAF_W-1:0] leaf_next;
  logic [1:0] position_next;
  logic splittable_next;

  rfc_leaf_select u_leaf_select (
    .entry(entry[7]),
    .level1_bit(level1_bit),
    .left_bit(left_bit),
    .right_bit(right_bit),
    .commit_beat(commit_stage[7]),
    .flush_beat(flush_stage[7]),
    .mark_data(beat_data[7][15:0]),
    .leaf(leaf_next),
    .position(position_next),
    .splittable(splittable_next)
  );

  // leaf state, stages 8 to 10
  logic [LEAF_W-1:0] leaf;
  logic [1:0] position;
  logic crossing;
  logic stage_store;
  logic [1:0] stage_slot;
  logic [1:0] stage_base;
  logic [1:0] stage_count;
  logic line_read;
  logic line_tuple;
  line_tag_t stage_tag;

  rfc_leaf_state u_leaf_state (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .threshold_less_one(threshold_less_one),
    .pool_empty(pool_empty),
    .access_next(tuple_stage[7] || commit_stage[7] || flush_stage[7]),
    .leaf_next(leaf_next),
    .position_next(position_next),
    .splittable_next(splittable_next),
    .tuple_beat(tuple_stage[9]),
    .commit_beat(commit_stage[9]),
    .flush_beat(flush_stage[9]),
    .leaf(leaf),
    .position(position),
    .crossing(crossing),
    .stage_store(stage_store),
    .stage_slot(stage_slot),
    .stage_base(stage_base),
    .stage_count(stage_count),
    .line_valid(line_read),
    .line_tuple(line_tuple),
    .line_tag(stage_tag)
  );

  // crossing report
  rfc_crossing u_crossing (
    .clk(clk),
    .rst_n(rst_n),
    .crossing(crossing),
    .commit_beat(commit_stage[9]),
    .partition(partition[9]),
    .leaf(leaf),
    .position(position),
    .entry(entry[9]),
    .xr_valid(xr_valid),
    .xr_part(xr_part),
    .xr_leaf(xr_leaf),
    .xr_pos(xr_pos),
    .xr_entry(xr_entry)
  );

  // staging, stages 10 to 12
  logic line_valid;
  logic [LINE_W-1:0] line_data;
  line_tag_t line_tag;
  logic lines_in_flight;

  rfc_staging u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .store(stage_store),
    .slot(stage_slot),
    .base(stage_base),
    .count(stage_count),
    .read_line(line_read),
    .line_tuple(line_tuple),
    .leaf(leaf),
    .tuple(beat_data[9]),
    .tag(stage_tag),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_tag(line_tag),
    .lines_in_flight(lines_in_flight)
  );

  // line queue, from stage 12
  logic queue_idle;

  rfc_line_queue #(
    .LINE_CREDITS(LINE_CREDITS)
  ) u_line_queue (
    .clk(clk),
    .rst_n(rst_n),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_tag(line_tag),
    .ln_credit(ln_credit),
    .ln_valid(ln_valid),
    .ln_data(ln_data),
    .ln_tag(ln_tag),
    .ln_level(ln_level),
    .queue_high(st_queue_high),
    .queue_idle(queue_idle)
  );

  // status
  rfc_lane_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .pipeline_active(|{tuple_stage, commit_stage, flush_stage, lines_in_flight}),
    .queue_idle(queue_idle),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .st_busy(st_busy),
    .st_idle(st_idle)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
