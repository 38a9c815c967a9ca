// Lane status reduction against its mutant without the unit's core reset, with the top's reset copies
// and the lanes' status registers

module miter #(
  parameter int MIN_LOW = 7
) (
  input logic clk,
  input logic core_sync_n,
  input logic [7:0] queue_high_next,
  input logic [7:0] busy_next,
  input logic [7:0] idle_next
);

  // reset copies
  // lane_side_rst_n and the status unit's reset load the synchronized reset together, and each
  // lane's own reset follows one cycle later, as in the top.
  logic side_rst_n;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    side_rst_n <= core_sync_n;
    lane_rst_n <= side_rst_n;
  end

  // reset length
  // A synchronized core reset lasts at least 7 cycles (specification, Resets).
  logic [3:0] low_count = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    low_count <= core_sync_n ? '0 : (low_count == 4'd15 ? low_count : low_count + 4'd1);
    if (core_sync_n && low_count != '0) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb if (core_sync_n && low_count != '0) assume (low_count >= 4'(MIN_LOW));

  // lane status registers
  // Each lane's st_queue_high, st_busy (clear_active) and st_idle is a register that its reset sets
  // to 0, 1 and 0. Between resets they are left free.
  logic [7:0] st_queue_high;
  logic [7:0] st_busy;
  logic [7:0] st_idle;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      st_queue_high <= '0;
      st_busy <= '1;
      st_idle <= '0;
    end else begin
      st_queue_high <= queue_high_next;
      st_busy <= busy_next;
      st_idle <= idle_next;
    end
  end

  // status units
  logic [1:0][2:0] flags;

  rfc_lane_status #(
    .LANES(8)
  ) u_a (
    .clk, .core_rst_n(side_rst_n), .lane_side_rst_n({8{side_rst_n}}), .st_queue_high, .st_busy, .st_idle,
    .any_queue_high(flags[0][0]), .any_busy(flags[0][1]), .all_idle(flags[0][2])
  );

  rfc_lane_status_mutant #(
    .LANES(8)
  ) u_b (
    .clk, .core_rst_n(side_rst_n), .lane_side_rst_n({8{side_rst_n}}), .st_queue_high, .st_busy, .st_idle,
    .any_queue_high(flags[1][0]), .any_busy(flags[1][1]), .all_idle(flags[1][2])
  );

  // out of reset, after the first whole reset
  // Within a reset the mutant's flags keep their old values for a cycle. Ingress and the flush
  // control load their reset copies in the same cycle as the status unit and ignore the flags until
  // they leave reset, and a STATUS read across a core reset may return the value before or after
  // it, so the flags are compared only while side_rst_n is high.
  always_comb if (reset_seen && side_rst_n) assert (flags[0] == flags[1]);

endmodule
