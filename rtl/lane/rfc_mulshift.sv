// Pipelined multiply-shift: the top OUT_W bits of (multiplier * key) mod 2^64.
// The key is cut into five slices of 13 bits (the last of 12). Stage 1 reduces the
// partial products of each slice to a carry-save pair in five levels of 3:2
// compressors, stage 2 reduces the five pairs to one pair in five more, and stage 3
// is the final add, whose result the caller registers as the third stage.

module rfc_mulshift #(
  parameter int OUT_W = 1
) (
  input  logic clk,
  input  logic [63:0] multiplier,
  input  logic [63:0] key,
  output logic [OUT_W-1:0] product_high
);

  localparam int SLICE = 13;
  localparam int SLICES = 5;

  typedef struct packed {
    logic [63:0] carry;
    logic [63:0] sum;
  } pair_t;

  function automatic pair_t add_3to2(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    pair_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [63:0] slice_sum [SLICES];
  logic [63:0] slice_carry [SLICES];

  // stage 1: one carry-save pair per key slice
  for (genvar j = 0; j < SLICES; j++) begin : g_slice
    localparam int LOW = SLICE * j;

    logic [63:0] rows [SLICE];
    pair_t level1 [4];
    pair_t level2 [3];
    pair_t level3 [2];
    pair_t level4;
    pair_t level5;
    logic [63:LOW] sum_q;
    logic [63:LOW+1] carry_q;

    // The last slice has 12 rows, and its thirteenth row is zero.
    for (genvar i = 0; i < SLICE; i++) begin : g_row
      if (LOW + i < 64) begin : g_used
        assign rows[i] = (multiplier << (LOW + i)) & {64{key[LOW+i]}};
      end else begin : g_unused
        assign rows[i] = '0;
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_level1
      assign level1[g] = add_3to2(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    assign level2[0] = add_3to2(level1[0].sum, level1[0].carry, level1[1].sum);
    assign level2[1] = add_3to2(level1[1].carry, level1[2].sum, level1[2].carry);
    assign level2[2] = add_3to2(level1[3].sum, level1[3].carry, rows[12]);
    assign level3[0] = add_3to2(level2[0].sum, level2[0].carry, level2[1].sum);
    assign level3[1] = add_3to2(level2[1].carry, level2[2].sum, level2[2].carry);
    assign level4 = add_3to2(level3[0].sum, level3[0].carry, level3[1].sum);
    assign level5 = add_3to2(level4.sum, level4.carry, level3[1].carry);

    always_ff @(posedge clk) begin
      sum_q <= level5.sum[63:LOW];
      carry_q <= level5.carry[63:LOW+1];
    end

    assign slice_sum[j] = 64'(sum_q) << LOW;
    assign slice_carry[j] = 64'(carry_q) << (LOW + 1);
  end

  // stage 2: five pairs to one
  pair_t merge1 [3];
  pair_t merge2 [2];
  pair_t merge3;
  pair_t merge4;
  pair_t merge5;
  logic [63:0] sum_q;
  logic [63:1] carry_q;

  assign merge1[0] = add_3to2(slice_sum[0], slice_carry[0], slice_sum[1]);
  assign merge1[1] = add_3to2(slice_carry[1], slice_sum[2], slice_carry[2]);
  assign merge1[2] = add_3to2(slice_sum[3], slice_carry[3], slice_sum[4]);
  assign merge2[0] = add_3to2(merge1[0].sum, merge1[0].carry, merge1[1].sum);
  assign merge2[1] = add_3to2(merge1[1].carry, merge1[2].sum, merge1[2].carry);
  assign merge3 = add_3to2(merge2[0].sum, merge2[0].carry, merge2[1].sum);
  assign merge4 = add_3to2(merge3.sum, merge3.carry, merge2[1].carry);
  assign merge5 = add_3to2(merge4.sum, merge4.carry, slice_carry[4]);

  always_ff @(posedge clk) begin
    sum_q <= merge5.sum;
    carry_q <= merge5.carry[63:1];
  end

  // stage 3: final add
  logic [63:0] product;

  assign product = sum_q + {carry_q, 1'b0};
  assign product_high = product[63:64-OUT_W];

endmodule
