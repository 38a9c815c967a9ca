// Leaf-state read-modify-write against its mutant, over one tracked word of each macro

module miter
  import rfc_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic clear_active,
  input logic [PART_W-1:0] clear_index,
  input logic [THRESHOLD_W-1:0] threshold_less_one,
  input logic pool_empty,
  input logic access_next,
  input logic [LEAF_W-1:0] leaf_next,
  input logic [1:0] position_next,
  input logic splittable_next,
  input logic tuple_beat,
  input logic commit_beat,
  input logic flush_beat,
  input logic [6:0] watch_address,
  input logic [63:0] untracked_data
);

  logic first = 1'b1;
  logic [6:0] watch_held;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    watch_held <= watch_address;
  end

  // the tracked word address, any but fixed
  always_comb if (!first) assume (watch_address == watch_held);

  // leaf-state units
  logic [1:0][LEAF_W-1:0] leaf;
  logic [1:0][1:0] position;
  logic [1:0] crossing;
  logic [1:0] stage_store;
  logic [1:0][1:0] stage_fill;
  logic [1:0] line_valid;
  logic [1:0] line_tuple;
  line_tag_t [1:0] line_tag;

  rfc_leaf_state u_a (
    .clk, .rst_n, .clear_active, .clear_index, .threshold_less_one, .pool_empty, .access_next, .leaf_next,
    .position_next, .splittable_next, .tuple_beat, .commit_beat, .flush_beat,
    .leaf(leaf[0]), .position(position[0]), .crossing(crossing[0]), .stage_store(stage_store[0]),
    .stage_fill(stage_fill[0]), .line_valid(line_valid[0]), .line_tuple(line_tuple[0]), .line_tag(line_tag[0])
  );

  rfc_leaf_state_mutant u_b (
    .clk, .rst_n, .clear_active, .clear_index, .threshold_less_one, .pool_empty, .access_next, .leaf_next,
    .position_next, .splittable_next, .tuple_beat, .commit_beat, .flush_beat,
    .leaf(leaf[1]), .position(position[1]), .crossing(crossing[1]), .stage_store(stage_store[1]),
    .stage_fill(stage_fill[1]), .line_valid(line_valid[1]), .line_tuple(line_tuple[1]), .line_tag(line_tag[1])
  );

  // equal power-up
  // The mutant adds no register, so both copies start in one and the same arbitrary state.
  `define SAME(name) assume (u_a.name == u_b.name);

  always_comb begin
    if (first) begin
      `SAME(leaf_read) `SAME(position_read) `SAME(splittable_read)
      `SAME(leaf) `SAME(position) `SAME(splittable)
      `SAME(select_pending) `SAME(select_older) `SAME(select_bank0) `SAME(select_bank1)
      `SAME(pending_valid) `SAME(pending_word) `SAME(pending_data) `SAME(older_data) `SAME(epoch)
      `SAME(u_leaf_0.read_q) `SAME(u_leaf_0.write_q) `SAME(u_leaf_0.read_address_q)
      `SAME(u_leaf_0.write_address_q) `SAME(u_leaf_0.write_data_q)
      `SAME(u_leaf_0.u_macro.tracked) `SAME(u_leaf_0.u_macro.rdata_out)
      `SAME(u_leaf_1.read_q) `SAME(u_leaf_1.write_q) `SAME(u_leaf_1.read_address_q)
      `SAME(u_leaf_1.write_address_q) `SAME(u_leaf_1.write_data_q)
      `SAME(u_leaf_1.u_macro.tracked) `SAME(u_leaf_1.u_macro.rdata_out)
    end
  end

  // tracked words
  // The two copies' words may differ only in epoch bit 7 of a half whose fill is 0.
  function automatic logic related(logic [63:0] word_a, logic [63:0] word_b);
    logic [63:0] mask;
    mask = '1;
    for (int h = 0; h < 2; h++) begin
      if (word_a[32 * h +: 2] == 2'd0) begin
        mask[32 * h + 27] = 1'b0;
      end
    end
    return ((word_a ^ word_b) & mask) == '0;
  endfunction

  always_comb begin
    assert (related(u_a.u_leaf_0.u_macro.tracked, u_b.u_leaf_0.u_macro.tracked));
    assert (related(u_a.u_leaf_1.u_macro.tracked, u_b.u_leaf_1.u_macro.tracked));
  end

  // unit outputs
  // Staging carries the tag to the line queue, which stores it only with line_valid.
  always_comb begin
    assert (leaf[0] == leaf[1]);
    assert (position[0] == position[1]);
    assert (crossing[0] == crossing[1]);
    assert (stage_store[0] == stage_store[1]);
    assert (stage_fill[0] == stage_fill[1]);
    assert (line_valid[0] == line_valid[1]);
    assert (line_tuple[0] == line_tuple[1]);
    if (line_valid[0]) begin
      assert (line_tag[0] == line_tag[1]);
    end
  end

endmodule
