// Leaf select from the map entry and the three rehash bits; marks take their leaf from the beat

module rfc_leaf_select
  import rfc_pkg::*;
(
  input  logic [63:0] entry,
  input  logic level1_bit,
  input  logic left_bit,
  input  logic right_bit,
  input  logic commit_beat,
  input  logic flush_beat,
  input  logic [15:0] mark_data,
  output logic [LEAF_W-1:0] leaf,
  output logic [1:0] position,
  output logic splittable
);

  map_entry_t fields;
  logic level2;
  logic [LEAF_W-1:0] tuple_leaf;

  assign fields = map_entry_t'(entry);

  always_comb begin
    if (!fields.split1) begin
      position = 2'd0;
      level2 = 1'b0;
    end else if (!level1_bit) begin
      position = (fields.split2_left && left_bit) ? 2'd1 : 2'd0;
      level2 = fields.split2_left;
    end else begin
      position = (fields.split2_right && right_bit) ? 2'd3 : 2'd2;
      level2 = fields.split2_right;
    end
  end

  always_comb begin
    case (position)
      2'd0: tuple_leaf = fields.leaf0;
      2'd1: tuple_leaf = fields.leaf1;
      2'd2: tuple_leaf = fields.leaf2;
      default: tuple_leaf = fields.leaf3;
    endcase
  end

  assign splittable = !level2;

  // mark leaf
  always_comb begin
    if (commit_beat) begin
      leaf = mark_data[COMMIT_LEAF_LSB +: LEAF_W];
    end else if (flush_beat) begin
      leaf = mark_data[FLUSH_LEAF_LSB +: LEAF_W];
    end else begin
      leaf = tuple_leaf;
    end
  end

endmodule
