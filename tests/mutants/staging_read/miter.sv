// Tuple staging against its mutant

module miter
  import rfc_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic store,
  input logic [1:0] fill,
  input logic read_line,
  input logic line_tuple,
  input logic [LEAF_W-1:0] leaf,
  input logic [TUPLE_W-1:0] tuple,
  input line_tag_t tag
);

  logic [1:0] line_valid;
  logic [1:0][LINE_W-1:0] line_data;
  line_tag_t [1:0] line_tag;
  logic [1:0] lines_in_flight;

  rfc_staging u_a (
    .clk, .rst_n, .store, .fill, .read_line, .line_tuple, .leaf, .tuple, .tag,
    .line_valid(line_valid[0]), .line_data(line_data[0]), .line_tag(line_tag[0]), .lines_in_flight(lines_in_flight[0])
  );

  rfc_staging_mutant u_b (
    .clk, .rst_n, .store, .fill, .read_line, .line_tuple, .leaf, .tuple, .tag,
    .line_valid(line_valid[1]), .line_data(line_data[1]), .line_tag(line_tag[1]), .lines_in_flight(lines_in_flight[1])
  );

  // The line queue writes line data only with line_valid.
  always_comb begin
    assert (line_valid[0] == line_valid[1]);
    assert (line_tag[0] == line_tag[1]);
    assert (lines_in_flight[0] == lines_in_flight[1]);
    if (line_valid[0]) begin
      assert (line_data[0] == line_data[1]);
    end
  end

endmodule
