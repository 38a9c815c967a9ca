// Reset clear sequence and lane status

module rfc_lane_monitor
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pipeline_active,
  input  logic queue_idle,
  output logic clear_active,
  output logic [PART_W-1:0] clear_index,
  output logic st_busy,
  output logic st_idle
);

  // one map entry and one leaf-state word of each macro per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_index <= '0;
    end else if (clear_active) begin
      clear_active <= clear_index != '1;
      clear_index <= clear_index + 1'b1;
    end
  end

  assign st_busy = clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= !clear_active && !pipeline_active && queue_idle;
    end
  end

endmodule
