// Leaf-state macro for the proof: one tracked word at miter.watch_address, and free data elsewhere
//
// A read of any other word returns miter.untracked_data in every copy, except that epoch bit 7 of a
// half whose fill is 0 is left free in each copy. These are exactly the word pairs that the
// mutant's relation allows, so the model covers every pair of memories that keeps it.

module fakeregfile_128x64 (
  input  logic wclk,
  input  logic rclk,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [6:0] waddr_in,
  input  logic [6:0] raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] tracked;
  logic [63:0] untracked;
  logic [1:0] epoch_free;

  always_comb begin
    untracked = miter.untracked_data;
    for (int h = 0; h < 2; h++) begin
      if (untracked[32 * h +: 2] == 2'd0) begin
        untracked[32 * h + 27] = epoch_free[h];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == miter.watch_address) begin
      tracked <= (tracked & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == miter.watch_address ? tracked : untracked;
    end
  end

endmodule
