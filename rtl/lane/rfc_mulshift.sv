// Pipelined multiply-shift: the top OUT_W bits of (multiplier * key) mod 2^64.
// The key is cut into four 16-bit slices. Stage 1 reduces the partial products of
// each slice to a carry-save pair with three levels of 4:2 compressors, stage 2
// reduces the four pairs to one pair, and stage 3 is the final add, whose result
// the caller registers, so the third register sits in front of the logic that uses it.

module rfc_mulshift #(
  parameter int OUT_W = 1
) (
  input  logic clk,
  input  logic [63:0] multiplier,
  input  logic [63:0] key,
  output logic [OUT_W-1:0] product_high
);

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

  function automatic pair_t add_4to2(logic [63:0] a, logic [63:0] b, logic [63:0] c, logic [63:0] d);
    pair_t first;
    first = add_3to2(a, b, c);
    return add_3to2(first.sum, first.carry, d);
  endfunction

  logic [63:0] slice_sum [4];
  logic [63:0] slice_carry [4];

  // stage 1: one carry-save pair per key slice
  for (genvar j = 0; j < 4; j++) begin : g_slice
    localparam int LOW = 16 * j;

    logic [63:0] rows [16];
    pair_t level1 [4];
    pair_t level2 [2];
    pair_t level3;
    logic [63:LOW] sum_q;
    logic [63:LOW+1] carry_q;

    for (genvar i = 0; i < 16; i++) begin : g_row
      assign rows[i] = (multiplier << (LOW + i)) & {64{key[LOW+i]}};
    end

    for (genvar g = 0; g < 4; g++) begin : g_level1
      assign level1[g] = add_4to2(rows[4*g], rows[4*g+1], rows[4*g+2], rows[4*g+3]);
    end

    assign level2[0] = add_4to2(level1[0].sum, level1[0].carry, level1[1].sum, level1[1].carry);
    assign level2[1] = add_4to2(level1[2].sum, level1[2].carry, level1[3].sum, level1[3].carry);
    assign level3 = add_4to2(level2[0].sum, level2[0].carry, level2[1].sum, level2[1].carry);

    always_ff @(posedge clk) begin
      sum_q <= level3.sum[63:LOW];
      carry_q <= level3.carry[63:LOW+1];
    end

    assign slice_sum[j] = 64'(sum_q) << LOW;
    assign slice_carry[j] = 64'(carry_q) << (LOW + 1);
  end

  // stage 2: four pairs to one
  pair_t merge_low;
  pair_t merge_high;
  pair_t merged;
  logic [63:0] sum_q;
  logic [63:1] carry_q;

  assign merge_low = add_4to2(slice_sum[0], slice_carry[0], slice_sum[1], slice_carry[1]);
  assign merge_high = add_4to2(slice_sum[2], slice_carry[2], slice_sum[3], slice_carry[3]);
  assign merged = add_4to2(merge_low.sum, merge_low.carry, merge_high.sum, merge_high.carry);

  always_ff @(posedge clk) begin
    sum_q <= merged.sum;
    carry_q <= merged.carry[63:1];
  end

  // stage 3: final add
  logic [63:0] product;

  assign product = sum_q + {carry_q, 1'b0};
  assign product_high = product[63:64-OUT_W];

endmodule
