// Egress merge of one port
//
// Each lane's lines are captured by one register and written into a four-entry line buffer, which
// the lane may fill without asking because it holds one credit per entry. The merge pops one buffered
// line a cycle, adds the lane number to the tag and returns the lane's credit. It pops from the lane
// whose line queue holds the most lines, by the levels that the lanes report, and round-robin among
// lanes of equal level. At full load every lane sends a quarter of the port, so plain round-robin
// would never work off the backlog that one lane's split leaves add, and that lane's queue would stop
// ingress while the port's other queues had room. A lane that has been passed over 15 times
// while it had a line buffered goes before fuller lanes, so a short queue never waits for good
// behind queues that a slow egress keeps full. The pick made a cycle ahead passes it once more,
// and lanes in that state go round-robin, so a line waits behind at most 16 lines of other lanes
// and one line of each other lane that waits as long.
//
// The pop of the next cycle is chosen a cycle ahead and held in registers, so the wide read
// multiplexer starts at flops. The output register drives eg_valid and eg_data, and a skid register
// behind it takes the one line that the merge may send in a cycle in which eg_ready is low. The entry
// selects are held in SELECT_COPIES copies, each driving a slice of the line's bits, because one flop
// a select could not reach 532 multiplexer bits spread along 400 um of pins.

module rfc_egress_merge #(
  parameter int LANE_BASE = 0,
  parameter int LANE_COUNT = 4,
  parameter int LINE_CREDITS = 4,
  parameter int SELECT_COPIES = 8,
  parameter int GATE_GROUPS = 16,
  parameter int LEVEL_W = 6,
  parameter int PASS_LIMIT = 15
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic [LANE_COUNT-1:0] lane_side_rst_n,
  input  logic scan_en,
  input  logic [LANE_COUNT-1:0] ln_valid,
  input  logic [LANE_COUNT-1:0][511:0] ln_data,
  input  logic [LANE_COUNT-1:0][19:0] ln_tag,
  output logic [LANE_COUNT-1:0] ln_credit,
  input  logic [LANE_COUNT-1:0][LEVEL_W-1:0] ln_level,
  output logic eg_valid,
  output logic [535:0] eg_data,
  input  logic eg_ready,
  output logic idle
);

  localparam int LINE_W = 532;
  localparam int POINTER_W = $clog2(LINE_CREDITS);
  localparam int COUNT_W = $clog2(LINE_CREDITS + 1);
  localparam int INDEX_W = LANE_COUNT > 1 ? $clog2(LANE_COUNT) : 1;
  localparam int PASS_W = $clog2(PASS_LIMIT + 1);

  logic [LANE_COUNT-1:0] capture_valid;
  logic [LANE_COUNT-1:0][LINE_W-1:0] capture_line;
  logic [LANE_COUNT-1:0][LINE_CREDITS-1:0][LINE_W-1:0] entry;
  logic [LANE_COUNT-1:0][POINTER_W-1:0] write_pointer;
  logic [LANE_COUNT-1:0][POINTER_W-1:0] read_pointer;
  logic [LANE_COUNT-1:0][COUNT_W-1:0] count;

  logic [LANE_COUNT-1:0][LEVEL_W-1:0] capture_level;
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] fuller;
  logic [LANE_COUNT-1:0][PASS_W-1:0] passed;
  logic [LANE_COUNT-1:0] overdue;
  logic [LANE_COUNT-1:0] grant;
  logic [SELECT_COPIES-1:0][LANE_COUNT-1:0][LINE_CREDITS-1:0] entry_select;
  logic [LANE_COUNT-1:0][LINE_CREDITS-1:0] select_next;
  logic [INDEX_W-1:0] last_lane;
  logic [INDEX_W-1:0] grant_lane;
  logic merge_valid;
  logic [LINE_W-1:0] merge_line;
  logic [2:0] merge_lane;
  logic [535:0] merge_word;

  logic [LANE_COUNT-1:0][COUNT_W-1:0] count_next;
  logic [LANE_COUNT-1:0][POINTER_W-1:0] read_pointer_next;
  logic [LANE_COUNT-1:0] request_next;
  logic [INDEX_W-1:0] last_lane_next;
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] ahead;
  logic [LANE_COUNT-1:0] beaten;
  logic [LANE_COUNT-1:0] pick_next;
  logic [LANE_COUNT-1:0] grant_next;
  logic skid_valid_next;

  logic load_out;
  logic out_enable;
  logic skid_valid;
  logic [535:0] skid_data;

  // capture and line buffers
  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!lane_side_rst_n[j]) begin
        capture_valid[j] <= 1'b0;
        write_pointer[j] <= '0;
        ln_credit[j] <= 1'b0;
      end else begin
        capture_valid[j] <= ln_valid[j];
        if (capture_valid[j]) begin
          write_pointer[j] <= write_pointer[j] + 1'b1;
        end
        ln_credit[j] <= grant[j];
      end
    end

    always_ff @(posedge clk) begin
      capture_line[j] <= {ln_tag[j], ln_data[j]};
    end

    // An entry's bits are gated in groups, as the output register's are.
    for (genvar e = 0; e < LINE_CREDITS; e++) begin : g_entry
      logic [LINE_W-1:0] stored;
      logic entry_enable;

      assign entry_enable = capture_valid[j] && write_pointer[j] == POINTER_W'(e);

      for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_group
        localparam int LOW = g * LINE_W / GATE_GROUPS;
        localparam int HIGH = (g + 1) * LINE_W / GATE_GROUPS - 1;
        logic entry_clk;

        rfc_clock_gate u_entry_gate (
          .clk(clk),
          .enable(entry_enable),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored[HIGH:LOW] <= capture_line[j][HIGH:LOW];
        end
      end

      assign entry[j][e] = stored;
    end

    assign count_next[j] = count[j] + COUNT_W'(capture_valid[j]) - COUNT_W'(grant[j]);
    assign read_pointer_next[j] = read_pointer[j] + POINTER_W'(grant[j]);
    assign request_next[j] = count_next[j] != '0;
  end

  // queue levels
  // The levels arrive two cycles late, which only delays the change of order by as much.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_level <= '0;
      fuller <= '0;
    end else begin
      capture_level <= ln_level;
      for (int j = 0; j < LANE_COUNT; j++) begin
        for (int k = 0; k < LANE_COUNT; k++) begin
          fuller[j][k] <= capture_level[j] > capture_level[k];
        end
      end
    end
  end

  // pops passed over
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      passed <= '0;
    end else begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        if (grant[j]) begin
          passed[j] <= '0;
        end else if (merge_valid && count[j] != '0 && !overdue[j]) begin
          passed[j] <= passed[j] + 1'b1;
        end
      end
    end
  end

  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_overdue
    assign overdue[j] = passed[j] == PASS_W'(PASS_LIMIT);
  end

  // next pop: overdue lanes, else the fullest, round-robin after the lane popped last
  assign merge_valid = grant != '0;
  assign load_out = !eg_valid || eg_ready;
  assign skid_valid_next = !load_out && (skid_valid || merge_valid);

  always_comb begin
    grant_lane = '0;
    for (int j = 0; j < LANE_COUNT; j++) begin
      if (grant[j]) begin
        grant_lane = grant_lane | INDEX_W'(j);
      end
    end
    last_lane_next = merge_valid ? grant_lane : last_lane;
  end

  // Lane k goes before lane j when it is overdue and j is not, when it is fuller and neither is
  // overdue, or else when it comes first after the lane popped last. The order is a total one and
  // depends on registers alone, so the requests of the next cycle pass only two gates to the pop.
  always_comb begin
    for (int k = 0; k < LANE_COUNT; k++) begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        logic turn_before;
        if (k > int'(last_lane_next)) begin
          turn_before = j <= int'(last_lane_next) || k < j;
        end else begin
          turn_before = j <= int'(last_lane_next) && k < j;
        end
        if (overdue[k] != overdue[j]) begin
          ahead[k][j] = overdue[k];
        end else if (overdue[k]) begin
          ahead[k][j] = turn_before;
        end else begin
          ahead[k][j] = fuller[k][j] || (!fuller[j][k] && turn_before);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANE_COUNT; j++) begin
      beaten[j] = 1'b0;
      for (int k = 0; k < LANE_COUNT; k++) begin
        if (k != j) begin
          beaten[j] = beaten[j] | (request_next[k] & ahead[k][j]);
        end
      end
      pick_next[j] = request_next[j] && !beaten[j];
      grant_next[j] = !skid_valid_next && pick_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
      read_pointer <= '0;
      last_lane <= '0;
      grant <= '0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer_next;
      last_lane <= last_lane_next;
      grant <= grant_next;
    end
  end

  // The entry selects follow the pick whether or not the output can take a line, so the port's
  // ready, which comes from the slice at the pins, reaches only the grant flops. Without a grant the
  // multiplexer's word is not used.
  always_comb begin
    for (int j = 0; j < LANE_COUNT; j++) begin
      for (int e = 0; e < LINE_CREDITS; e++) begin
        select_next[j][e] = pick_next[j] && read_pointer_next[j] == POINTER_W'(e);
      end
    end
  end

  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_select
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        entry_select[g] <= '0;
      end else begin
        entry_select[g] <= select_next;
      end
    end
  end

  // read multiplexer
  // Bit b takes its select from copy b * SELECT_COPIES / LINE_W.
  always_comb begin
    merge_line = '0;
    merge_lane = '0;
    for (int b = 0; b < LINE_W; b++) begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        for (int e = 0; e < LINE_CREDITS; e++) begin
          merge_line[b] = merge_line[b] | (entry_select[b * SELECT_COPIES / LINE_W][j][e] & entry[j][e][b]);
        end
      end
    end
    for (int j = 0; j < LANE_COUNT; j++) begin
      if (grant[j]) begin
        merge_lane = merge_lane | 3'(LANE_BASE + j);
      end
    end
  end

  assign merge_word = {1'b0, merge_lane, merge_line};

  // output register and skid
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      eg_valid <= load_out ? skid_valid || merge_valid : eg_valid;
      skid_valid <= skid_valid_next;
    end
  end

  // Each group of bits has clock gates of its own beside its registers. With one gate for the
  // whole word, the gate sat 320 ps up the tree from its registers, and its enable missed.
  assign out_enable = load_out && (skid_valid || merge_valid);

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_group
    localparam int LOW = g * 536 / GATE_GROUPS;
    localparam int HIGH = (g + 1) * 536 / GATE_GROUPS - 1;
    logic out_clk;
    logic skid_clk;

    rfc_clock_gate u_out_gate (
      .clk(clk),
      .enable(out_enable),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      eg_data[HIGH:LOW] <= skid_valid ? skid_data[HIGH:LOW] : merge_word[HIGH:LOW];
    end

    // The skid register loads whenever it is empty, which keeps eg_ready out of its gate enable.
    rfc_clock_gate u_skid_gate (
      .clk(clk),
      .enable(!skid_valid),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[HIGH:LOW] <= merge_word[HIGH:LOW];
    end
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
