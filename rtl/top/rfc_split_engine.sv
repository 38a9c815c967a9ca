// Split engine
//
// Crossing reports come from every lane through three register stages, and one is picked per cycle
// round-robin and registered. We check its entry version against our own version table and drop it
// when stale, when the leaf pool is empty or while a commit is still waiting, because the lane keeps
// reporting until the next commit beat. An accepted report takes the next free leaf and a seed, and the new entry
// waits in the commit register until ingress has room for its beat.

module rfc_split_engine #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic [LANES-1:0] lane_side_rst_n,
  input  logic [LANES-1:0] xr_valid,
  input  logic [LANES-1:0][6:0] xr_part,
  input  logic [LANES-1:0][8:0] xr_leaf,
  input  logic [LANES-1:0][1:0] xr_pos,
  input  logic [LANES-1:0][63:0] xr_entry,
  input  logic commit_take,
  output logic commit_request,
  output logic [6:0] commit_part,
  output logic [8:0] commit_leaf,
  output logic [63:0] commit_entry,
  output logic [8:0] epoch,
  output logic [9:0] next_leaf,
  output logic pool_empty
);

  import rfc_pkg::*;

  localparam int INDEX_W = $clog2(LANES);

  typedef struct packed {
    logic [63:0] entry;
    logic [1:0] position;
    logic [8:0] leaf;
    logic [6:0] part;
  } report_t;

  logic [LANES-1:0] capture_valid;
  logic [LANES-1:0] middle_valid;
  report_t [LANES-1:0] capture_report;
  report_t [LANES-1:0] middle_report;
  report_t [LANES-1:0] ready_report;

  logic [INDEX_W-1:0] last_lane;
  logic [INDEX_W-1:0] last_lane_next;
  logic [LANES-1:0] later;
  logic [LANES-1:0] later_valid;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] grant_next;
  logic [INDEX_W-1:0] grant_lane;
  report_t granted;

  logic taken_valid;
  report_t taken;
  logic pick_valid;
  report_t pick;
  logic [1:0] pick_version;

  logic [PARTITIONS-1:0][1:0] versions;
  logic [2:0] seed_next;
  map_entry_t old_entry;
  map_entry_t new_entry;
  logic [2:0] seed_chosen;
  logic accept;

  // report intake
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!lane_side_rst_n[n]) begin
        capture_valid[n] <= 1'b0;
        middle_valid[n] <= 1'b0;
      end else begin
        capture_valid[n] <= xr_valid[n];
        middle_valid[n] <= capture_valid[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      capture_report[n] <= {xr_entry[n], xr_pos[n], xr_leaf[n], xr_part[n]};
    end
    middle_report <= capture_report;
    ready_report <= middle_report;
  end

  // round-robin pick
  // The lane to take from the last stage is chosen a cycle ahead from the middle stage, so the
  // version read below starts at a register.
  always_comb begin
    grant_lane = '0;
    for (int n = 0; n < LANES; n++) begin
      if (grant[n]) begin
        grant_lane = grant_lane | INDEX_W'(n);
      end
    end
    last_lane_next = grant != '0 ? grant_lane : last_lane;
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      later[n] = n > int'(last_lane_next);
    end
    later_valid = middle_valid & later;
    if (later_valid != '0) begin
      grant_next = later_valid & (~later_valid + 1'b1);
    end else begin
      grant_next = middle_valid & (~middle_valid + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant <= '0;
      last_lane <= '0;
      taken_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      last_lane <= last_lane_next;
      taken_valid <= grant != '0;
      pick_valid <= taken_valid;
    end
  end

  always_comb begin
    granted = '0;
    for (int n = 0; n < LANES; n++) begin
      if (grant[n]) begin
        granted = granted | ready_report[n];
      end
    end
  end

  // The granted report is registered beside the version table before the read, because the report
  // stages of the eight lanes lie far apart and the gather and the 128-way read missed the cycle
  // together. The table is read a cycle before the check. A write in the same cycle is for a
  // commit, which blocks the next check anyway, so the old value read here is never used.
  always_ff @(posedge clk) begin
    taken <= granted;
    pick <= taken;
    pick_version <= versions[taken.part];
  end

  // version check and new entry
  assign old_entry = pick.entry;
  assign accept = pick_valid && !pool_empty && !commit_request && old_entry.version == pick_version;

  always_comb begin
    if (old_entry.split1 && seed_next == old_entry.seed1) begin
      seed_chosen = seed_next + 3'd1;
    end else begin
      seed_chosen = seed_next;
    end
  end

  always_comb begin
    new_entry = old_entry;
    new_entry.reserved = '0;
    new_entry.version = old_entry.version + 2'd1;
    if (!old_entry.split1) begin
      new_entry.split1 = 1'b1;
      new_entry.seed1 = seed_chosen;
      new_entry.leaf2 = next_leaf[8:0];
    end else if (!pick.position[1]) begin
      new_entry.split2_left = 1'b1;
      new_entry.seed2_left = seed_chosen;
      new_entry.leaf1 = next_leaf[8:0];
    end else begin
      new_entry.split2_right = 1'b1;
      new_entry.seed2_right = seed_chosen;
      new_entry.leaf3 = next_leaf[8:0];
    end
  end

  // commit register and counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_request <= 1'b0;
      versions <= '0;
      seed_next <= '0;
      next_leaf <= 10'd128;
      epoch <= '0;
    end else if (accept) begin
      commit_request <= 1'b1;
      versions[pick.part] <= new_entry.version;
      seed_next <= seed_chosen + 3'd1;
      next_leaf <= next_leaf + 10'd1;
      epoch <= epoch + 9'd1;
    end else if (commit_take) begin
      commit_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      commit_part <= pick.part;
      commit_leaf <= pick.leaf;
      commit_entry <= new_entry;
    end
  end

  assign pool_empty = next_leaf[9];

endmodule
