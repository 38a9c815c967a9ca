// Leaf-state 1R1W memory with its input registers beside the macro

module rfc_sram_leaf (
  input  logic clk,
  input  logic rst_n,
  input  logic read,
  input  logic [6:0] read_address,
  input  logic write,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic read_q;
  logic write_q;
  logic [6:0] read_address_q;
  logic [6:0] write_address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_address_q <= read_address;
    end
    if (write) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  // every write carries the whole word
  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(write_q),
    .ren_in(read_q),
    .waddr_in(write_address_q),
    .raddr_in(read_address_q),
    .wdata_in(write_data_q),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
