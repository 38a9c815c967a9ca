// Single-port split map memory with its input registers beside the macro

module rfc_sram_map (
  input  logic clk,
  input  logic rst_n,
  input  logic access,
  input  logic write,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic access_q;
  logic write_q;
  logic [6:0] address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= access;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      address_q <= address;
    end
    if (write) begin
      write_data_q <= write_data;
    end
  end

  fakeram7_128x64 u_macro (
    .rd_out(read_data),
    .addr_in(address_q),
    .we_in(write_q),
    .wd_in(write_data_q),
    .clk(clk),
    .ce_in(access_q)
  );

endmodule
