// Crossing report register: holds the newest report until a commit beat clears it

module rfc_crossing
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic crossing,
  input  logic commit_beat,
  input  logic [PART_W-1:0] partition,
  input  logic [LEAF_W-1:0] leaf,
  input  logic [1:0] position,
  input  logic [63:0] entry,
  output logic xr_valid,
  output logic [PART_W-1:0] xr_part,
  output logic [LEAF_W-1:0] xr_leaf,
  output logic [1:0] xr_pos,
  output logic [63:0] xr_entry
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xr_valid <= 1'b0;
    end else if (crossing) begin
      xr_valid <= 1'b1;
    end else if (commit_beat) begin
      xr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing) begin
      xr_part <= partition;
      xr_leaf <= leaf;
      xr_pos <= position;
      xr_entry <= entry;
    end
  end

endmodule
