// Tuple staging in six single-port macros and line assembly. Slot k of leaf l is
// macro 2k + l[8] at address l[7:0]. A leaf's staged tuples sit in count slots
// from slot base on, mod 3. A beat stores its tuple in a free slot, reads the
// staged slots for a line, or, when it sends tuples held across a commit, both in
// different macros. The line takes the staged tuples oldest first and, when a
// tuple completes it, the tuple itself in position count.

module rfc_staging
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic store,
  input  logic [1:0] slot,
  input  logic [1:0] base,
  input  logic [1:0] count,
  input  logic read_line,
  input  logic line_tuple,
  input  logic [LEAF_W-1:0] leaf,
  input  logic [TUPLE_W-1:0] tuple,
  input  line_tag_t tag,
  output logic line_valid,
  output logic [LINE_W-1:0] line_data,
  output line_tag_t line_tag,
  output logic lines_in_flight
);

  logic bank;
  logic [TUPLE_W-1:0] read_data [6];

  assign bank = leaf[LEAF_W-1];

  // macro accesses
  logic [2:0] staged;
  logic [5:0] access;
  logic [5:0] write;

  for (genvar k = 0; k < 3; k++) begin : g_staged
    logic [1:0] position;

    assign position = 2'(k) >= base ? 2'(k) - base : 2'(k) + 2'd3 - base;
    assign staged[k] = position < count;
  end

  for (genvar m = 0; m < 6; m++) begin : g_access
    localparam int SLOT = m / 2;
    localparam logic BANK = 1'(m % 2);

    assign write[m] = store && bank == BANK && slot == 2'(SLOT);
    assign access[m] = write[m] || (read_line && bank == BANK && staged[SLOT]);
  end

  rfc_sram_stage u_stage_0 (
    .clk(clk),
    .rst_n(rst_n),
    .access(access[0]),
    .write(write[0]),
    .address(leaf[7:0]),
    .write_data(tuple),
    .read_data(read_data[0])
  );

  rfc_sram_stage u_stage_1 (
    .clk(clk),
    .rst_n(rst_n),
    .access(access[1]),
    .write(write[1]),
    .address(leaf[7:0]),
    .write_data(tuple),
    .read_data(read_data[1])
  );

  rfc_sram_stage u_stage_2 (
    .clk(clk),
    .rst_n(rst_n),
    .access(access[2]),
    .write(write[2]),
    .address(leaf[7:0]),
    .write_data(tuple),
    .read_data(read_data[2])
  );

  rfc_sram_stage u_stage_3 (
    .clk(clk),
    .rst_n(rst_n),
    .access(access[3]),
    .write(write[3]),
    .address(leaf[7:0]),
    .write_data(tuple),
    .read_data(read_data[3])
  );

  rfc_sram_stage u_stage_4 (
    .clk(clk),
    .rst_n(rst_n),
    .access(access[4]),
    .write(write[4]),
    .address(leaf[7:0]),
    .write_data(tuple),
    .read_data(read_data[4])
  );

  rfc_sram_stage u_stage_5 (
    .clk(clk),
    .rst_n(rst_n),
    .access(access[5]),
    .write(write[5]),
    .address(leaf[7:0]),
    .write_data(tuple),
    .read_data(read_data[5])
  );

  // line control while the macros read
  logic line_valid_read;
  logic line_tuple_read;
  logic [1:0] base_read;
  logic [1:0] count_read;
  logic bank_read;
  line_tag_t tag_read;
  logic [TUPLE_W-1:0] tuple_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_read <= 1'b0;
    end else begin
      line_valid_read <= read_line;
    end
  end

  always_ff @(posedge clk) begin
    line_tuple_read <= line_tuple;
    base_read <= base;
    count_read <= count;
    bank_read <= bank;
    tag_read <= tag;
    if (line_tuple) begin
      tuple_read <= tuple;
    end
  end

  // position selects, ready with the read data
  // Position p takes slot base + p, mod 3, from the macro of the leaf's bank.
  logic [2:0][5:0] take_macro;
  logic [3:0] take_tuple;
  logic [TUPLE_W-1:0] tuple_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_valid_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      for (int m = 0; m < 6; m++) begin
        take_macro[p][m] <= 2'(p) < count_read && 1'(m % 2) == bank_read
                            && ({1'b0, base_read} + 3'(p) == 3'(m / 2) || {1'b0, base_read} + 3'(p) == 3'(m / 2 + 3));
      end
    end
    for (int p = 0; p < 4; p++) begin
      take_tuple[p] <= line_tuple_read && count_read == 2'(p);
    end
    line_tag <= tag_read;
    if (line_tuple_read) begin
      tuple_last <= tuple_read;
    end
  end

  // line assembly, oldest tuple lowest
  for (genvar p = 0; p < 3; p++) begin : g_position
    always_comb begin
      line_data[TUPLE_W*p +: TUPLE_W] = {TUPLE_W{take_tuple[p]}} & tuple_last;
      for (int m = 0; m < 6; m++) begin
        line_data[TUPLE_W*p +: TUPLE_W] |= {TUPLE_W{take_macro[p][m]}} & read_data[m];
      end
    end
  end

  assign line_data[TUPLE_W*3 +: TUPLE_W] = {TUPLE_W{take_tuple[3]}} & tuple_last;

  assign lines_in_flight = line_valid_read || line_valid;

endmodule
