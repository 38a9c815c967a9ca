// Line queue of 64 lines in two single-port 64x256 macros (low and high half at
// one address) with the 20-bit tags in flops beside them. A line write always
// takes the port, and a read is issued in any other cycle when a line waits and
// a credit is left. Read lines go out through one output register. The occupancy goes out as
// ln_level, so that the egress merge can empty the fullest queue first.

module rfc_line_queue
  import rfc_pkg::*;
#(
  parameter int LINE_CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic line_valid,
  input  logic [LINE_W-1:0] line_data,
  input  line_tag_t line_tag,
  input  logic ln_credit,
  output logic ln_valid,
  output logic [LINE_W-1:0] ln_data,
  output logic [TAG_W-1:0] ln_tag,
  output logic [LEVEL_W-1:0] ln_level,
  output logic queue_high,
  output logic queue_idle
);

  localparam int DEPTH = 64;

  // After the write that reaches the high level, the beats of the next 19 cycles can still add a
  // line each before in_ready falls, so the queue holds at most 63 lines.
  localparam int HIGH_LEVEL = 44;

  localparam int CREDIT_W = $clog2(LINE_CREDITS + 1);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;
  logic [CREDIT_W-1:0] credits;
  logic read_issue;
  logic read_wait;
  logic read_data_valid;

  assign read_issue = !line_valid && occupancy != '0 && credits != '0;
  assign occupancy_next = occupancy + 7'(line_valid) - 7'(read_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      credits <= CREDIT_W'(LINE_CREDITS);
      ln_level <= '0;
      queue_high <= 1'b0;
      read_wait <= 1'b0;
      read_data_valid <= 1'b0;
      ln_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(line_valid);
      read_pointer <= read_pointer + 6'(read_issue);
      occupancy <= occupancy_next;
      credits <= credits - CREDIT_W'(read_issue) + CREDIT_W'(ln_credit);
      ln_level <= occupancy_next[6] ? '1 : occupancy_next[LEVEL_W-1:0];
      queue_high <= occupancy_next >= 7'(HIGH_LEVEL);
      read_wait <= read_issue;
      read_data_valid <= read_wait;
      ln_valid <= read_data_valid;
    end
  end

  // macros
  logic access;
  logic [5:0] address;
  logic [LINE_W-1:0] read_data;

  assign access = line_valid || read_issue;
  assign address = line_valid ? write_pointer : read_pointer;

  rfc_sram_queue u_queue_lo (
    .clk(clk),
    .rst_n(rst_n),
    .access(access),
    .write(line_valid),
    .address(address),
    .write_data(line_data[255:0]),
    .read_data(read_data[255:0])
  );

  rfc_sram_queue u_queue_hi (
    .clk(clk),
    .rst_n(rst_n),
    .access(access),
    .write(line_valid),
    .address(address),
    .write_data(line_data[511:256]),
    .read_data(read_data[511:256])
  );

  // tags
  logic [TAG_W-1:0] tags [DEPTH];
  logic [TAG_W-1:0] tag_wait;
  logic [TAG_W-1:0] tag_read;

  always_ff @(posedge clk) begin
    if (line_valid) begin
      tags[write_pointer] <= line_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      tag_wait <= tags[read_pointer];
    end
    tag_read <= tag_wait;
  end

  // output register
  always_ff @(posedge clk) begin
    ln_data <= read_data;
    ln_tag <= tag_read;
  end

  assign queue_idle = occupancy == '0 && !read_wait && !read_data_valid && !ln_valid && credits == CREDIT_W'(LINE_CREDITS);

endmodule
