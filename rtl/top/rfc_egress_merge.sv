// Egress merge of one port
//
// Each lane's lines are captured by one register and written into a four-entry line buffer, which
// the lane may fill without asking because it holds one credit per entry. The merge pops one buffered
// line a cycle, round-robin over the lanes with a line, adds the lane number to the tag and returns
// the lane's credit. The output register drives eg_valid and eg_data, and a skid register behind it
// takes the one line that the merge may send in a cycle in which eg_ready is low.

module rfc_egress_merge #(
  parameter int LANE_BASE = 0,
  parameter int LANE_COUNT = 4,
  parameter int LINE_CREDITS = 4
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [LANE_COUNT-1:0] ln_valid,
  input  logic [LANE_COUNT-1:0][511:0] ln_data,
  input  logic [LANE_COUNT-1:0][19:0] ln_tag,
  output logic [LANE_COUNT-1:0] ln_credit,
  output logic eg_valid,
  output logic [535:0] eg_data,
  input  logic eg_ready,
  output logic idle
);

  localparam int LINE_W = 532;
  localparam int POINTER_W = $clog2(LINE_CREDITS);
  localparam int COUNT_W = $clog2(LINE_CREDITS + 1);
  localparam int INDEX_W = LANE_COUNT > 1 ? $clog2(LANE_COUNT) : 1;

  logic [LANE_COUNT-1:0] capture_valid;
  logic [LANE_COUNT-1:0][LINE_W-1:0] capture_line;
  logic [LANE_COUNT-1:0][LINE_CREDITS-1:0] entry_clk;
  logic [LANE_COUNT-1:0][LINE_CREDITS-1:0][LINE_W-1:0] entry;
  logic [LANE_COUNT-1:0][POINTER_W-1:0] write_pointer;
  logic [LANE_COUNT-1:0][POINTER_W-1:0] read_pointer;
  logic [LANE_COUNT-1:0][COUNT_W-1:0] count;

  logic [LANE_COUNT-1:0] request;
  logic [INDEX_W-1:0] last_lane;
  logic [LANE_COUNT-1:0] later;
  logic [LANE_COUNT-1:0] later_request;
  logic [LANE_COUNT-1:0] grant;
  logic [INDEX_W-1:0] grant_lane;
  logic merge_valid;
  logic [LINE_W-1:0] merge_line;
  logic [2:0] merge_lane;
  logic [535:0] merge_word;

  logic load_out;
  logic out_clk;
  logic skid_valid;
  logic skid_clk;
  logic [535:0] skid_data;

  // capture and line buffers
  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        capture_valid[j] <= 1'b0;
        write_pointer[j] <= '0;
        read_pointer[j] <= '0;
        count[j] <= '0;
        ln_credit[j] <= 1'b0;
      end else begin
        capture_valid[j] <= ln_valid[j];
        if (capture_valid[j]) begin
          write_pointer[j] <= write_pointer[j] + 1'b1;
        end
        if (grant[j]) begin
          read_pointer[j] <= read_pointer[j] + 1'b1;
        end
        count[j] <= count[j] + COUNT_W'(capture_valid[j]) - COUNT_W'(grant[j]);
        ln_credit[j] <= grant[j];
      end
    end

    always_ff @(posedge clk) begin
      capture_line[j] <= {ln_tag[j], ln_data[j]};
    end

    for (genvar e = 0; e < LINE_CREDITS; e++) begin : g_entry
      rfc_clock_gate u_entry_gate (
        .clk(clk),
        .enable(capture_valid[j] && write_pointer[j] == POINTER_W'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk[j][e])
      );

      logic [LINE_W-1:0] stored;

      always_ff @(posedge entry_clk[j][e]) begin
        stored <= capture_line[j];
      end

      assign entry[j][e] = stored;
    end

    assign request[j] = count[j] != '0;
  end

  // round-robin merge
  always_comb begin
    for (int j = 0; j < LANE_COUNT; j++) begin
      later[j] = j > int'(last_lane);
    end
    later_request = request & later;
    if (skid_valid) begin
      grant = '0;
    end else if (later_request != '0) begin
      grant = later_request & (~later_request + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  always_comb begin
    merge_line = '0;
    merge_lane = '0;
    grant_lane = '0;
    for (int j = 0; j < LANE_COUNT; j++) begin
      for (int e = 0; e < LINE_CREDITS; e++) begin
        if (grant[j] && read_pointer[j] == POINTER_W'(e)) begin
          merge_line = merge_line | entry[j][e];
        end
      end
      if (grant[j]) begin
        merge_lane = merge_lane | 3'(LANE_BASE + j);
        grant_lane = grant_lane | INDEX_W'(j);
      end
    end
  end

  assign merge_valid = grant != '0;
  assign merge_word = {1'b0, merge_lane, merge_line};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_lane <= '0;
    end else if (merge_valid) begin
      last_lane <= grant_lane;
    end
  end

  // output register and skid
  assign load_out = !eg_valid || eg_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      eg_valid <= skid_valid || merge_valid;
      skid_valid <= 1'b0;
    end else if (merge_valid) begin
      skid_valid <= 1'b1;
    end
  end

  rfc_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_out && (skid_valid || merge_valid)),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    eg_data <= skid_valid ? skid_data : merge_word;
  end

  // The skid register loads whenever it is empty, which keeps eg_ready out of its gate enable.
  rfc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!skid_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= merge_word;
  end

  // empty flag for the flush
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= capture_valid == '0 && count == '0 && !eg_valid && !skid_valid;
    end
  end

endmodule
