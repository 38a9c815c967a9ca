// Flush sequencer
//
// A FLUSH write flips flush_toggle in the register file, and we then ask ingress for 512 flush-step
// beats, leaf 0 to 511. The flush is done once the last mark has had time to reach every lane, the
// lanes report idle, no commit is waiting and the egress registers are empty.

module rfc_flush_control (
  input  logic clk,
  input  logic core_rst_n,
  input  logic flush_toggle,
  input  logic flush_take,
  input  logic commit_take,
  input  logic commit_request,
  input  logic lanes_idle,
  input  logic egress_idle,
  output logic flush_request,
  output logic [8:0] flush_leaf,
  output logic flush_busy,
  output logic flush_done
);

  // A mark reaches a lane's first stage four cycles after its beat, and the lane's idle flag comes
  // back through four more registers. We wait 16 cycles after the last mark before trusting idle.
  localparam int SETTLE_CYCLES = 16;

  logic seen_toggle;
  logic [9:0] step;
  logic [4:0] settle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seen_toggle <= 1'b0;
      flush_busy <= 1'b0;
      flush_done <= 1'b0;
      step <= '0;
      settle <= '0;
    end else begin
      seen_toggle <= flush_toggle;
      if (flush_toggle != seen_toggle && !flush_busy) begin
        flush_busy <= 1'b1;
        flush_done <= 1'b0;
        step <= '0;
        settle <= 5'(SETTLE_CYCLES);
      end else if (flush_busy) begin
        if (flush_take) begin
          step <= step + 10'd1;
        end
        if (flush_take || commit_take || commit_request) begin
          settle <= 5'(SETTLE_CYCLES);
        end else if (settle != '0) begin
          settle <= settle - 5'd1;
        end
        if (step[9] && settle == '0 && lanes_idle && egress_idle && !commit_request) begin
          flush_busy <= 1'b0;
          flush_done <= 1'b1;
        end
      end
    end
  end

  assign flush_request = flush_busy && !step[9];
  assign flush_leaf = step[8:0];

endmodule
