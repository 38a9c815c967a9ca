// Ingress beat pipeline and in_ready
//
// Every beat goes through the same three register stages to every lane: the port register and two
// more. A beat with in_ready low is empty and may carry one mark, a commit from the split engine or
// a flush step, which the second stage puts into the data field of every lane, so that the port
// register takes its pins straight. A commit wins over a flush step, and both wait while any lane's
// line queue is high.

module rfc_ingress #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic [LANES-1:0] lane_side_rst_n,
  input  logic [LANES-1:0] in_valid,
  input  logic [128*LANES-1:0] in_data,
  output logic in_ready,
  input  logic enable,
  input  logic any_busy,
  input  logic any_queue_high,
  input  logic flush_busy,
  input  logic commit_request,
  input  logic [6:0] commit_part,
  input  logic [8:0] commit_leaf,
  input  logic [63:0] commit_entry,
  output logic commit_take,
  input  logic flush_request,
  input  logic [8:0] flush_leaf,
  output logic flush_take,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_commit,
  output logic [LANES-1:0] lane_flush,
  output logic [LANES-1:0][127:0] lane_data
);

  logic [LANES-1:0] beat_ready;
  logic mark_commit;
  logic mark_flush;
  logic [15:0] mark_low;
  logic [63:0] mark_entry;
  logic [15:0] port_mark_low;
  logic [63:0] port_mark_entry;

  logic [LANES-1:0] port_valid;
  logic [LANES-1:0] port_ready;
  logic [LANES-1:0] port_commit;
  logic [LANES-1:0] port_flush;
  logic [LANES-1:0][127:0] port_data;
  logic [LANES-1:0] middle_valid;
  logic [LANES-1:0] middle_commit;
  logic [LANES-1:0] middle_flush;
  logic [LANES-1:0][127:0] middle_data;

  // beat scheduling
  // beat_ready holds one copy of in_ready for each lane, so the port flop drives the port alone.
  // Synthesis must keep both.
  assign commit_take = commit_request && !any_queue_high;
  assign flush_take = flush_request && !commit_request && !any_queue_high;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_ready <= 1'b0;
      beat_ready <= '0;
      mark_commit <= 1'b0;
      mark_flush <= 1'b0;
    end else begin
      in_ready <= enable && !any_busy && !flush_busy && !any_queue_high && !commit_request;
      beat_ready <= {LANES{enable && !any_busy && !flush_busy && !any_queue_high && !commit_request}};
      mark_commit <= commit_take;
      mark_flush <= flush_take;
    end
  end

  always_ff @(posedge clk) begin
    mark_low <= commit_request ? {commit_leaf, commit_part} : {7'd0, flush_leaf};
    mark_entry <= commit_entry;
    port_mark_low <= mark_low;
    port_mark_entry <= mark_entry;
  end

  // port register and two pipeline stages, one set per lane
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        port_valid[n] <= 1'b0;
        port_ready[n] <= 1'b0;
        port_commit[n] <= 1'b0;
        port_flush[n] <= 1'b0;
      end else begin
        port_valid[n] <= in_valid[n] && beat_ready[n];
        port_ready[n] <= beat_ready[n];
        port_commit[n] <= mark_commit;
        port_flush[n] <= mark_flush;
      end
    end

    always_ff @(posedge clk) begin
      if (!lane_side_rst_n[n]) begin
        middle_valid[n] <= 1'b0;
        middle_commit[n] <= 1'b0;
        middle_flush[n] <= 1'b0;
        lane_valid[n] <= 1'b0;
        lane_commit[n] <= 1'b0;
        lane_flush[n] <= 1'b0;
      end else begin
        middle_valid[n] <= port_valid[n];
        middle_commit[n] <= port_commit[n];
        middle_flush[n] <= port_flush[n];
        lane_valid[n] <= middle_valid[n];
        lane_commit[n] <= middle_commit[n];
        lane_flush[n] <= middle_flush[n];
      end
    end

    // A mark uses bits 15:0 and 127:64 only, so bits 63:16 take the port as it is in every beat.
    always_ff @(posedge clk) begin
      port_data[n] <= in_data[128*n +: 128];
      middle_data[n][15:0] <= port_ready[n] ? port_data[n][15:0] : port_mark_low;
      middle_data[n][63:16] <= port_data[n][63:16];
      middle_data[n][127:64] <= port_ready[n] ? port_data[n][127:64] : port_mark_entry;
      lane_data[n] <= middle_data[n];
    end
  end

endmodule
