// Lane input register and mark decode

module rfc_lane_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_commit,
  input  logic in_flush,
  input  logic [127:0] in_data,
  output logic tuple_beat,
  output logic commit_beat,
  output logic flush_beat,
  output logic [127:0] beat_data
);

  // A commit mark wins over a flush mark and both over a tuple.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_beat <= 1'b0;
      commit_beat <= 1'b0;
      flush_beat <= 1'b0;
    end else begin
      tuple_beat <= in_valid && !in_commit && !in_flush;
      commit_beat <= in_commit;
      flush_beat <= in_flush && !in_commit;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

endmodule
