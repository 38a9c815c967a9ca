// Line queue macro for the proof, storing only the low DATA_W bits of each word

module fakeram7_64x256 #(
  parameter int DATA_W = 8
) (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [DATA_W-1:0] memory [64];
  logic [DATA_W-1:0] read_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in[DATA_W-1:0];
      end else begin
        read_word <= memory[addr_in];
      end
    end
  end

  assign rd_out = 256'(read_word);

endmodule
