// Crossing registers of eight lanes into the split engine, lane 7 mutated in copy b

module miter
  import rfc_pkg::*;
(
  input logic clk,
  input logic core_rst_n,
  input logic [7:0] lane_side_rst_n,
  input logic [7:0] lane_rst_n,
  input logic [7:0] crossing,
  input logic [7:0] commit_beat,
  input logic [7:0][PART_W-1:0] partition,
  input logic [7:0][LEAF_W-1:0] leaf,
  input logic [7:0][1:0] position,
  input logic [7:0][63:0] entry,
  input logic commit_take
);

  // Every reset is low in the first cycle, because the specification asserts rst_n after power-up.
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!core_rst_n && lane_side_rst_n == '0 && lane_rst_n == '0);

  // lane reports
  logic [1:0][7:0] xr_valid;
  logic [1:0][7:0][PART_W-1:0] xr_part;
  logic [1:0][7:0][LEAF_W-1:0] xr_leaf;
  logic [1:0][7:0][1:0] xr_pos;
  logic [1:0][7:0][63:0] xr_entry;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    rfc_crossing u_a (
      .clk, .rst_n(lane_rst_n[n]), .crossing(crossing[n]), .commit_beat(commit_beat[n]),
      .partition(partition[n]), .leaf(leaf[n]), .position(position[n]), .entry(entry[n]),
      .xr_valid(xr_valid[0][n]), .xr_part(xr_part[0][n]), .xr_leaf(xr_leaf[0][n]),
      .xr_pos(xr_pos[0][n]), .xr_entry(xr_entry[0][n])
    );

    if (n == 7) begin : g_mutant
      rfc_crossing_mutant u_b (
        .clk, .rst_n(lane_rst_n[n]), .crossing(crossing[n]), .commit_beat(commit_beat[n]),
        .partition(partition[n]), .leaf(leaf[n]), .position(position[n]), .entry(entry[n]),
        .xr_valid(xr_valid[1][n]), .xr_part(xr_part[1][n]), .xr_leaf(xr_leaf[1][n]),
        .xr_pos(xr_pos[1][n]), .xr_entry(xr_entry[1][n])
      );
    end else begin : g_same
      rfc_crossing u_b (
        .clk, .rst_n(lane_rst_n[n]), .crossing(crossing[n]), .commit_beat(commit_beat[n]),
        .partition(partition[n]), .leaf(leaf[n]), .position(position[n]), .entry(entry[n]),
        .xr_valid(xr_valid[1][n]), .xr_part(xr_part[1][n]), .xr_leaf(xr_leaf[1][n]),
        .xr_pos(xr_pos[1][n]), .xr_entry(xr_entry[1][n])
      );
    end
  end

  // split engines
  logic [1:0] commit_request;
  logic [1:0][6:0] commit_part;
  logic [1:0][8:0] commit_leaf;
  logic [1:0][63:0] commit_entry;
  logic [1:0][8:0] epoch;
  logic [1:0][9:0] next_leaf;
  logic [1:0] pool_empty;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    rfc_split_engine #(
      .LANES(8)
    ) u_engine (
      .clk, .core_rst_n, .lane_side_rst_n,
      .xr_valid(xr_valid[c]), .xr_part(xr_part[c]), .xr_leaf(xr_leaf[c]), .xr_pos(xr_pos[c]),
      .xr_entry(xr_entry[c]), .commit_take,
      .commit_request(commit_request[c]), .commit_part(commit_part[c]), .commit_leaf(commit_leaf[c]),
      .commit_entry(commit_entry[c]), .epoch(epoch[c]), .next_leaf(next_leaf[c]), .pool_empty(pool_empty[c])
    );
  end

  // engine outputs
  // Ingress reads the commit fields only while commit_request is high.
  always_comb begin
    if (!first) begin
      assert (commit_request[0] == commit_request[1]);
      if (commit_request[0]) begin
        assert (commit_part[0] == commit_part[1]);
        assert (commit_leaf[0] == commit_leaf[1]);
        assert (commit_entry[0] == commit_entry[1]);
      end
      assert (epoch[0] == epoch[1]);
      assert (next_leaf[0] == next_leaf[1]);
      assert (pool_empty[0] == pool_empty[1]);
    end
  end

endmodule
