// Lane status capture and reduction

module rfc_lane_status #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_rst_n,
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
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_high_capture <= '0;
      queue_high_middle <= '0;
      any_queue_high <= 1'b0;
      busy_capture <= '1;
      busy_middle <= '1;
      any_busy <= 1'b1;
      idle_capture <= '0;
      idle_middle <= '0;
      all_idle <= 1'b0;
    end else begin
      queue_high_capture <= st_queue_high;
      queue_high_middle <= queue_high_capture;
      any_queue_high <= |queue_high_middle;
      busy_capture <= st_busy;
      busy_middle <= busy_capture;
      any_busy <= |busy_middle;
      idle_capture <= st_idle;
      idle_middle <= idle_capture;
      all_idle <= &idle_middle;
    end
  end

endmodule
