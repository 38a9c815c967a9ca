// Lane status capture and reduction

module rfc_lane_status #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic [LANES-1:0] lane_side_rst_n,
  input  logic [LANES-1:0] st_queue_high,
  input  logic [LANES-1:0] st_busy,
  input  logic [LANES-1:0] st_idle,
  output logic any_queue_high,
  output logic any_busy,
  output logic all_idle
);

  logic [LANES-1:0] queue_high_capture;
  logic [LANES-1:0] queue_high_middle;
  logic [LANES-1:0] busy_capture;
  logic [LANES-1:0] busy_middle;
  logic [LANES-1:0] idle_capture;
  logic [LANES-1:0] idle_middle;

  // Busy resets high so that ingress waits for the lanes' own busy flags to arrive.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!lane_side_rst_n[n]) begin
        queue_high_capture[n] <= 1'b0;
        queue_high_middle[n] <= 1'b0;
        busy_capture[n] <= 1'b1;
        busy_middle[n] <= 1'b1;
        idle_capture[n] <= 1'b0;
        idle_middle[n] <= 1'b0;
      end else begin
        queue_high_capture[n] <= st_queue_high[n];
        queue_high_middle[n] <= queue_high_capture[n];
        busy_capture[n] <= st_busy[n];
        busy_middle[n] <= busy_capture[n];
        idle_capture[n] <= st_idle[n];
        idle_middle[n] <= idle_capture[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      any_queue_high <= 1'b0;
      any_busy <= 1'b1;
      all_idle <= 1'b0;
    end else begin
      any_queue_high <= |queue_high_middle;
      any_busy <= |busy_middle;
      all_idle <= &idle_middle;
    end
  end

endmodule
