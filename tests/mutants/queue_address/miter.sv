// Line queue memory against its mutant

module miter (
  input logic clk,
  input logic rst_n,
  input logic access,
  input logic write,
  input logic [5:0] address,
  input logic [255:0] write_data
);

  logic [1:0][255:0] read_data;

  rfc_sram_queue u_a (.clk, .rst_n, .access, .write, .address, .write_data, .read_data(read_data[0]));
  rfc_sram_queue_mutant u_b (.clk, .rst_n, .access, .write, .address, .write_data, .read_data(read_data[1]));

  always_comb assert (read_data[0] == read_data[1]);

endmodule
