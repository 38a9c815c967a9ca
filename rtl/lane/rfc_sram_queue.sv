// Single-port line queue memory with its input registers beside the macro

module rfc_sram_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic access,
  input  logic write,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic access_q;
  logic write_q;
  logic [5:0] address_q;
  logic [255:0] write_data_q;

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

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address_q),
    .we_in(write_q),
    .wd_in(write_data_q),
    .clk(clk),
    .ce_in(access_q)
  );

endmodule
