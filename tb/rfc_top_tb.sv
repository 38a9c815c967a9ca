// Self-checking top-level testbench of rfc_top

module rfc_top_tb;

  import rfc_tb_pkg::*;
  import rfc_tb_scoreboard_pkg::*;
  import rfc_tb_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clock, resets and ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic axil_clk_out;
  logic [LANES-1:0] in_valid = '0;
  logic [128*LANES-1:0] in_data = '0;
  logic in_ready;
  logic eg0_valid;
  logic [EGRESS_W-1:0] eg0_data;
  logic eg0_ready = 1'b0;
  logic eg1_valid;
  logic [EGRESS_W-1:0] eg1_data;
  logic eg1_ready = 1'b0;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // LANES is passed on only where the build sets RFC_TB_LANES, because the sign-off bench must leave
  // the design's parameters at their defaults.
`ifdef RFC_TB_LANES
  rfc_top #(
    .LANES(LANES)
  ) dut (
`else
  rfc_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .axil_clk_out(axil_clk_out),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .eg0_valid(eg0_valid),
    .eg0_data(eg0_data),
    .eg0_ready(eg0_ready),
    .eg1_valid(eg1_valid),
    .eg1_data(eg1_data),
    .eg1_ready(eg1_ready),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rfc_tb_axil_master u_axil (
    .axil_clk_out(axil_clk_out),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp)
  );

  rfc_tb_scoreboard board = new();
  rfc_tb_model model = new(board);

  string test_name = "workload";
  longint watchdog_cycles = 200000;

  // traffic sources
  localparam int KEYS_IDLE = 0;
  localparam int KEYS_RANDOM = 1;
  localparam int KEYS_SEQUENTIAL = 2;
  localparam int KEYS_SCRIPT = 3;
  localparam int KEYS_PARTITIONS = 4;

  typedef struct packed {
    bit bubble;
    logic [63:0] key;
  } script_item_t;

  int key_mode = KEYS_IDLE;
  int valid_pct = 100;
  logic [63:0] sequential_key [LANES];
  int partition_set [$];
  script_item_t script [QUEUE_LANES][$];
  bit offer_active [LANES];
  bit offer_bubble [LANES];
  logic [63:0] offer_key [LANES];
  longint offer_sequence [LANES];
  bit accept_pending [LANES];
  bit offer_scripted [LANES];
  int ready_pct [2];
  int ready_period [2];
  logic [15:0] ready_pattern [2];
  int ready_pulses [2];

  // egress samples of the last tick
  logic eg_valid_q [2];
  logic [EGRESS_W-1:0] eg_data_q [2];
  logic eg_ready_q [2];

  // statistics and windows
  longint accepted_count = 0;
  longint ready_low_count = 0;
  int low_run = 0;
  bit window_on = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  longint window_cycles = 0;
  longint window_accepted = 0;
  longint window_low = 0;
  longint window_low_beats [$];
  longint last_accept_cycle = 0;
  int low_after_accept = -1;

  // reset windows, in clk ticks
  bit checks_on = 0;
  int core_low_ticks = 0;
  longint core_after_ticks = 1000000;
  bit core_reset_seen = 0;
  longint core_rise_axil_tick = 0;

  // flush bookkeeping
  bit flush_armed = 0;
  bit flush_boundary_done = 0;
  bit flush_resume_armed = 0;

  // directed cases: commit beats seen in an exact-epoch window, and the leaf each scripted key was made for
  longint commit_beat_log [$];
  int scripted_leaf [logic [63:0]];
  localparam int SPLIT_SPACING = 26;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      sequential_key[lane] = 0;
      offer_active[lane] = 0;
      offer_bubble[lane] = 0;
      offer_key[lane] = 0;
      offer_sequence[lane] = 0;
      accept_pending[lane] = 0;
      offer_scripted[lane] = 0;
    end
    for (int port = 0; port < 2; port++) begin
      ready_pct[port] = 100;
      ready_period[port] = 0;
      ready_pattern[port] = '0;
      ready_pulses[port] = 0;
      eg_valid_q[port] = 0;
      eg_data_q[port] = '0;
      eg_ready_q[port] = 0;
    end
  end

  // clock
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // one bench tick per clk cycle, at the outside share of the ingress budget
  initial begin
    forever begin
      @(posedge clk);
      #(0.4 * period_ns);
      cycle++;
      now_ns = $realtime;
      clock_tick();
    end
  end


  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id;
    id = u_axil.post_write(address, data, strobe);
    u_axil.wait_done(id);
    model.check_write(address, data, strobe, u_axil.result_resp[id]);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = u_axil.post_read(address);
    u_axil.wait_done(id);
    data = u_axil.result_data[id];
    model.check_read(address, data, u_axil.result_resp[id]);
  endtask

  task automatic reg_expect(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
    model.check_value(address, data);
  endtask

  task automatic set_threshold(int value);
    reg_write(REG_THRESHOLD, 32'(value));
  endtask

  task automatic set_enable(bit on);
    reg_write(REG_CTRL, {31'd0, on});
  endtask

  task automatic read_epoch(output int epoch);
    int id;
    int era_before;
    logic [31:0] data;
    era_before = board.era;
    id = u_axil.post_read(REG_EPOCH);
    u_axil.wait_done(id);
    data = u_axil.result_data[id];
    model.check_read(REG_EPOCH, data, u_axil.result_resp[id]);
    epoch = int'(data[8:0]);
    if (data[31:9] !== 0) fail($sformatf("EPOCH reads %h, bits above 8 set", data));
    if (board.era == era_before && !board.core_reset_active && !u_axil.abandoned.exists(id) && rst_n) begin
      board.epoch_read(u_axil.accept_cycle[id], u_axil.response_cycle[id], epoch);
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    reg_read(REG_STATUS, data);
    if (data[31:6] !== 0) fail($sformatf("STATUS reads %h, bits above 5 set", data));
  endtask

  task automatic wait_cycles(int count);
    longint target;
    target = cycle + count;
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_ingress_ready(int limit);
    longint start;
    start = cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("in_ready still low %0d cycles after enable", limit));
        return;
      end
    end
  endtask

  // commits counted from the EPOCH register
  task automatic wait_epoch(int target, int limit);
    int epoch;
    longint start;
    start = cycle;
    forever begin
      read_epoch(epoch);
      if (epoch == target % 512) return;
      if (epoch > target) begin
        fail($sformatf("EPOCH reads %0d, expected it to stop at %0d", epoch, target));
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("EPOCH reads %0d, expected %0d within %0d cycles", epoch, target, limit));
        return;
      end
      wait_cycles(20);
    end
  endtask

  // traffic control
  task automatic stop_traffic();
    key_mode = KEYS_IDLE;
    wait_cycles(2);
  endtask

  task automatic wait_scripts(int limit = 20000);
    longint start;
    bit busy;
    start = cycle;
    forever begin
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) if (script[lane].size() > 0 || offer_active[lane]) busy = 1;
      if (!busy) return;
      if (cycle - start > limit) begin
        fail("scripted tuples not accepted in time");
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic void push_key(int lane, logic [63:0] key);
    script_item_t item;
    if (lane >= LANES) fail($sformatf("bench: key scripted for lane %0d of %0d", lane, LANES));
    item.bubble = 0;
    item.key = key;
    script[lane].push_back(item);
  endfunction

  function automatic void push_bubble(int lane);
    script_item_t item;
    if (lane >= LANES) fail($sformatf("bench: bubble scripted for lane %0d of %0d", lane, LANES));
    item.bubble = 1;
    item.key = 0;
    script[lane].push_back(item);
  endfunction

  function automatic void push_leaf(int lane, int leaf);
    logic [63:0] key;
    key = model.key_for_leaf(leaf);
    scripted_leaf[key] = leaf;
    push_key(lane, key);
  endfunction

  // Scripts written for eight lanes: in a build with fewer, the part for lane n >= LANES is held back
  // and runs on lane n - LANES once the rest has been taken (run_folded).
  script_item_t folded [QUEUE_LANES][$];

  function automatic void fold_key(int lane, logic [63:0] key);
    script_item_t item;
    if (lane < LANES) begin
      push_key(lane, key);
      return;
    end
    item.bubble = 0;
    item.key = key;
    folded[lane - LANES].push_back(item);
  endfunction

  function automatic void fold_bubble(int lane);
    script_item_t item;
    if (lane < LANES) begin
      push_bubble(lane);
      return;
    end
    item.bubble = 1;
    item.key = 0;
    folded[lane - LANES].push_back(item);
  endfunction

  function automatic void fold_leaf(int lane, int leaf);
    logic [63:0] key;
    key = model.key_for_leaf(leaf);
    scripted_leaf[key] = leaf;
    fold_key(lane, key);
  endfunction

  task automatic run_folded(string where);
    if (LANES >= 8) return;
    for (int lane = 0; lane < LANES; lane++) begin
      while (folded[lane].size() > 0) script[lane].push_back(folded[lane].pop_front());
    end
    note($sformatf("%s: the script of lanes %0d to 7 runs on lanes 0 to %0d after the rest", where, LANES, 7 - LANES));
    wait_scripts();
  endtask

  // leaf of the scripted tuple that a lane took in a beat: -1 for none, -2 for an unscripted key
  function automatic int leaf_taken(int lane, longint beat);
    for (int index = board.tuples[lane].size() - 1; index >= 0; index--) begin
      if (board.tuples[lane][index].accept_cycle < beat) break;
      if (board.tuples[lane][index].accept_cycle == beat) begin
        return scripted_leaf.exists(board.tuples[lane][index].key) ? scripted_leaf[board.tuples[lane][index].key] : -2;
      end
    end
    return -1;
  endfunction

  // Splits one at a time from lane 0. Each crossing tuple trails the last commit beat, so the engine
  // holds one report at a time and takes them in this order.
  task automatic split_in_order(int leaves [$]);
    int seed;
    int level;
    key_mode = KEYS_SCRIPT;
    foreach (leaves[i]) begin
      push_leaf(0, leaves[i]);
      model.commit(leaves[i], seed, level);
      board.expect_split(board.era, leaves[i], model.epoch, model.epoch, seed, level);
      repeat (SPLIT_SPACING - 1) push_bubble(0);
    end
    wait_scripts(SPLIT_SPACING * 2 * leaves.size() + 1000);
    wait_epoch(model.epoch, 4000);
  endtask

  // flush with its check that every tuple ahead of it has left
  task automatic start_flush(bit enable);
    flush_boundary_done = 0;
    reg_write(REG_CTRL, {30'd0, 1'b1, enable});
    flush_armed = 1;
  endtask

  // FLUSH_DONE is polled back to back, so a line of the flush that leaves after the read that saw it
  // set shows a done flag raised too early
  task automatic wait_flush_done(string where, int limit = 40000);
    int id;
    logic [31:0] status;
    longint start;
    longint last_line;
    start = cycle;
    forever begin
      id = u_axil.post_read(REG_STATUS);
      u_axil.wait_done(id);
      status = u_axil.result_data[id];
      model.check_read(REG_STATUS, status, u_axil.result_resp[id]);
      if (status[STATUS_FLUSH_DONE]) break;
      if (!status[STATUS_FLUSH_BUSY] && cycle - start > 2000) begin
        fail($sformatf("%s: flush neither busy nor done", where));
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: flush not done after %0d cycles", where, limit));
        return;
      end
    end
    if (status[STATUS_FLUSH_BUSY]) fail($sformatf("%s: FLUSH_DONE and FLUSH_BUSY both set", where));
    if (!flush_boundary_done) begin
      fail($sformatf("%s: flush done without holding ingress for 512 beats", where));
      flush_armed = 0;
      board.flush_boundary();
    end
    last_line = board.last_line_before_segment();
    if (last_line > u_axil.accept_cycle[id] + 4) begin
      fail($sformatf("%s: FLUSH_DONE read as set in cycle %0d, a line of the flush left in cycle %0d",
                     where, u_axil.accept_cycle[id], last_line));
    end
    board.check_drained(where, 1);
    model.flush();
  endtask

  task automatic drain(string where);
    int epoch;
    int epoch_again;
    logic [31:0] data;
    stop_traffic();
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_cycles(100);
    start_flush(model.enable);
    wait_flush_done(where);
    board.check_drained(where, 0);
    read_epoch(epoch);
    wait_cycles(60);
    read_epoch(epoch_again);
    if (epoch_again != epoch) fail($sformatf("%s: EPOCH moved from %0d to %0d with no traffic", where, epoch, epoch_again));
    board.set_epoch_final(epoch_again);
    reg_read(REG_NEXT_LEAF, data);
    if (data !== 32'(epoch_again >= POOL_LEAVES ? 512 : 128 + epoch_again)) begin
      fail($sformatf("%s: NEXT_LEAF reads %0d after %0d commits", where, data, epoch_again));
    end
    read_status(data);
    if (data[STATUS_POOL_EMPTY] != (epoch_again >= POOL_LEAVES)) begin
      fail($sformatf("%s: POOL_EMPTY reads %b after %0d commits", where, data[STATUS_POOL_EMPTY], epoch_again));
    end
  endtask

  // resets at the pins, away from the bench ticks
  task automatic core_reset(int cycles, real phase = 0.15);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    board.core_reset_fall();
    flush_resume_armed = 0;
    #(cycles * period_ns);
    rst_n = 1'b1;
    core_rise_axil_tick = u_axil.tick;
    board.core_reset_rise();
    model.mirror_reset();
    model.map_reset();
    core_reset_seen = 1;
  endtask

  task automatic axil_reset(int cycles, real phase = 0.15);
    @(posedge clk);
    #(phase * period_ns);
    axil_rst_n = 1'b0;
    #(cycles * period_ns);
    axil_rst_n = 1'b1;
  endtask

  task automatic both_reset(int cycles, real phase = 0.15);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    board.core_reset_fall();
    flush_resume_armed = 0;
    #(cycles * period_ns);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    board.core_reset_rise();
    model.mirror_reset();
    model.map_reset();
    core_reset_seen = 1;
  endtask

  // the first access after a core reset enables ingress, which must still wait for the lanes
  task automatic bring_up(int threshold);
    set_enable(1);
    if (threshold != THRESHOLD_RESET) set_threshold(threshold);
    wait_ingress_ready(2000);
  endtask

  // bench tick
  task automatic clock_tick();
    logic in_ready_now;
    logic eg_valid_now [2];
    logic [EGRESS_W-1:0] eg_data_now [2];
    bit ready_next [2];
    bit accepted_any;

    // ingress beats taken at the edge just passed
    accepted_any = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!accept_pending[lane]) continue;
      if (!offer_bubble[lane]) begin
        board.accept(lane, offer_sequence[lane], offer_key[lane]);
        accepted_count++;
        accepted_any = 1;
        if (window_on) window_accepted++;
      end
      offer_active[lane] = 0;
    end
    if (accepted_any) begin
      last_accept_cycle = cycle;
      low_after_accept = -1;
    end

    // egress lines taken at the edge just passed, once the first reset has acted
    for (int port = 0; port < 2; port++) begin
      if (checks_on && eg_valid_q[port] === 1'b1 && eg_ready_q[port]) board.line(port, eg_data_q[port]);
    end

    // reset windows
    if (!rst_n) begin
      core_low_ticks++;
      core_after_ticks = 0;
    end else begin
      core_low_ticks = 0;
      core_after_ticks++;
    end

    // outputs now
    in_ready_now = in_ready;
    eg_valid_now[0] = eg0_valid;
    eg_valid_now[1] = eg1_valid;
    eg_data_now[0] = eg0_data;
    eg_data_now[1] = eg1_data;
    u_axil.check_running($realtime);

    if (checks_on) begin
      if ($isunknown({in_ready_now, eg_valid_now[0], eg_valid_now[1], axil_clk_out, scan_out})) begin
        fail($sformatf("control output unknown: in_ready %b eg0_valid %b eg1_valid %b axil_clk_out %b scan_out %h",
                       in_ready_now, eg_valid_now[0], eg_valid_now[1], axil_clk_out, scan_out));
      end
      if (core_low_ticks > 4 && (in_ready_now !== 1'b0 || eg_valid_now[0] !== 1'b0 || eg_valid_now[1] !== 1'b0)) begin
        fail($sformatf("core reset: in_ready %b eg0_valid %b eg1_valid %b, expected all low",
                       in_ready_now, eg_valid_now[0], eg_valid_now[1]));
      end
      if (core_reset_seen && rst_n && core_after_ticks <= 128 && in_ready_now !== 1'b0) begin
        fail($sformatf("in_ready high %0d cycles after a core reset, before the lanes can have cleared their maps",
                       core_after_ticks));
      end
      for (int port = 0; port < 2; port++) begin
        if (rst_n && eg_valid_q[port] === 1'b1 && !eg_ready_q[port]
            && (eg_valid_now[port] !== 1'b1 || eg_data_now[port] !== eg_data_q[port])) begin
          fail($sformatf("egress %0d: line changed or withdrawn before it was taken", port));
        end
      end
    end

    // commit beats of an exact-epoch window, numbered like the beats that accept tuples
    if (board.epoch_window_open && in_ready_now !== 1'b1) begin
      board.commit_beat(cycle + 1);
      commit_beat_log.push_back(cycle + 1);
    end

    // ready statistics and flush boundary
    if (in_ready_now !== 1'b1) begin
      ready_low_count++;
      low_run++;
      if (low_after_accept < 0) low_after_accept = int'(cycle - last_accept_cycle);
    end else begin
      low_run = 0;
    end
    if (window_on) begin
      window_cycles++;
      if (in_ready_now !== 1'b1) begin
        window_low++;
        window_low_beats.push_back(cycle + 1);
      end
    end
    if (flush_armed && low_run >= 400) begin
      board.flush_boundary();
      flush_armed = 0;
      flush_boundary_done = 1;
      flush_resume_armed = 1;
    end

    // Ingress resumes only when the flush is done, so every line of the tuples ahead of it has left.
    // FLUSH_DONE is read over AXI4-Lite and can be seen late, but in_ready shows an early done at once.
    if (flush_resume_armed && in_ready_now === 1'b1) begin
      flush_resume_armed = 0;
      if (board.outstanding(1) != 0) begin
        fail($sformatf("in_ready rose after a flush with %0d tuples ahead of the flush still to leave",
                       board.outstanding(1)));
      end
    end

    // next offers
    for (int lane = 0; lane < LANES; lane++) begin
      if (key_mode == KEYS_IDLE) offer_active[lane] = 0;
      if (offer_active[lane]) continue;
      offer_bubble[lane] = 0;
      offer_scripted[lane] = 0;
      case (key_mode)
        KEYS_RANDOM: begin
          if (model.percent(valid_pct)) begin
            offer_active[lane] = 1;
            offer_key[lane] = model.random64();
          end
        end
        KEYS_SEQUENTIAL: begin
          offer_active[lane] = 1;
          offer_key[lane] = sequential_key[lane];
          sequential_key[lane]++;
        end
        KEYS_PARTITIONS: begin
          if (partition_set.size() > 0 && model.percent(valid_pct)) begin
            offer_active[lane] = 1;
            offer_key[lane] = model.key_in_partition(partition_set[model.random64() % partition_set.size()]);
          end
        end
        KEYS_SCRIPT: begin
          if (script[lane].size() > 0) begin
            script_item_t item;
            item = script[lane].pop_front();
            offer_active[lane] = 1;
            offer_bubble[lane] = item.bubble;
            offer_key[lane] = item.key;
            offer_scripted[lane] = 1;
          end
        end
        default: ;
      endcase
      offer_sequence[lane] = board.next_sequence(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      in_valid[lane] = offer_active[lane] && !offer_bubble[lane];
      in_data[128 * lane +: 128] = offer_active[lane] ? {payload_of(lane, offer_sequence[lane]), offer_key[lane]}
                                                      : '0;
      accept_pending[lane] = offer_active[lane] && (in_ready_now === 1'b1);
    end

    // egress readies for the next edge
    ready_next[0] = checks_on && model.percent(ready_pct[0]);
    ready_next[1] = checks_on && model.percent(ready_pct[1]);
    for (int port = 0; port < 2; port++) begin
      if (ready_period[port] > 0) ready_next[port] = ready_pattern[port][cycle % ready_period[port]];
      if (ready_pulses[port] > 0) begin
        ready_next[port] = 1;
        ready_pulses[port]--;
      end
    end
    eg0_ready = checks_on && ready_next[0];
    eg1_ready = checks_on && ready_next[1];
    eg_ready_q[0] = eg0_ready;
    eg_ready_q[1] = eg1_ready;
    eg_valid_q[0] = eg_valid_now[0];
    eg_valid_q[1] = eg_valid_now[1];
    eg_data_q[0] = eg_data_now[0];
    eg_data_q[1] = eg_data_now[1];

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  endtask

  // protocol assertions
  property egress_holds(logic valid, logic ready, logic [EGRESS_W-1:0] data);
    @(posedge clk) disable iff (!checks_on || !rst_n)
      valid && !ready |=> valid && $stable(data);
  endproperty

  assert property (egress_holds(eg0_valid, eg0_ready, eg0_data))
    else fail("assertion: eg0_data or eg0_valid changed while not ready");
  assert property (egress_holds(eg1_valid, eg1_ready, eg1_data))
    else fail("assertion: eg1_data or eg1_valid changed while not ready");
  assert property (@(posedge clk) disable iff (!checks_on) !$isunknown({in_ready, eg0_valid, eg1_valid}))
    else fail("assertion: ingress or egress control output unknown");
  assert property (@(posedge axil_clk_out) disable iff (!checks_on)
                   !$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
    else fail("assertion: AXI4-Lite control output unknown");

  // end of a run
  task automatic finish_run();
    board.analyze();
    $display("SUMMARY run %s: %0d cycles, %0d tuples accepted, in_ready low in %0d cycles, axil_clk_out period %0.3f to %0.3f ns",
             test_name, cycle, accepted_count, ready_low_count, u_axil.shortest_ns, u_axil.longest_ns);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $error("bench found %0d errors", error_count);
    end
    $finish;
  endtask

  // efficiency over a window bounded by two EPOCH reads
  task automatic measure_window(int length, output real efficiency, output int commits_in_window);
    int epoch_start;
    int epoch_end;
    read_epoch(epoch_start);
    window_start_ns = $realtime;
    window_cycles = 0;
    window_accepted = 0;
    window_low = 0;
    window_low_beats.delete();
    window_on = 1;
    wait_cycles(length);
    read_epoch(epoch_end);
    window_on = 0;
    window_end_ns = $realtime;
    commits_in_window = (epoch_end - epoch_start + 512) % 512;

    // The EPOCH reads sample the count a few cycles off the window edges, so a commit beat just outside
    // the window can be counted. Every commit beat holds in_ready low, which bounds the count.
    if (commits_in_window > window_low) commits_in_window = int'(window_low);
    efficiency = real'(window_accepted) / (real'(LANES) * real'(window_cycles - commits_in_window));
    note($sformatf("window of %0d cycles: %0d tuples, %0d commit beats, in_ready low in %0d cycles",
                   window_cycles, window_accepted, commits_in_window, window_low));
  endtask

  // directed crossing of one leaf in one lane, with its commit checked against the model
  task automatic cross_leaf(int lane, int leaf, int count);
    key_mode = KEYS_SCRIPT;
    repeat (count) push_key(lane, model.key_for_leaf(leaf));
    cross_scripted(leaf);
  endtask

  // With no other report in flight the commit beat comes a fixed number of beats after the crossing
  // tuple, so a crossing decided one tuple early or late shows as a different distance.
  localparam int COMMIT_DISTANCE = 21;

  task automatic cross_scripted(int leaf);
    int seed;
    int level;
    wait_scripts();
    wait_epoch(model.epoch + 1, 4000);
    if (low_after_accept < 0) begin
      fail($sformatf("commit of leaf %0d came before the last scripted tuple", leaf));
    end else if (low_after_accept + 1 != COMMIT_DISTANCE) begin
      fail($sformatf("commit beat of leaf %0d %0d beats after the crossing tuple, expected %0d",
                     leaf, low_after_accept + 1, COMMIT_DISTANCE));
    end
    model.commit(leaf, seed, level);
    board.expect_split(board.era, leaf, model.epoch, model.epoch, seed, level);
    note($sformatf("commit %0d: leaf %0d at level %0d, seed %0d expected, commit beat %0d beats after the crossing tuple",
                   model.epoch, leaf, level, seed, low_after_accept + 1));
  endtask

  // One lane alone crosses a leaf, either from spaced tuples that read the leaf-state macro or right
  // behind tuples of its own word, whose count is forwarded.
  task automatic cross_alone(int lane, int leaf, int neighbour, int count, int gap);
    key_mode = KEYS_SCRIPT;
    for (int i = 0; i < count; i++) begin
      if (neighbour >= 0 && i < count - 2) push_key(lane, model.key_for_leaf(neighbour));
      push_key(lane, model.key_for_leaf(leaf));
      if (i < count - 1) repeat (gap) push_bubble(lane);
    end
    cross_scripted(leaf);
  endtask

  // tuples for every leaf of a partition, in lanes 2 to 7, so new leaves carry tuples
  task automatic populate(int partition, int per_lane = 2);
    key_mode = KEYS_SCRIPT;
    for (int lane = 2; lane < LANES; lane++) repeat (per_lane) push_key(lane, model.key_in_partition(partition));
    wait_scripts();
  endtask

  // Every line carries the epoch of its newest tuple, so two beats that accepted tuples give the
  // number of commit beats between them. Low beats of the window beyond that count held ingress
  // for another reason. Runs once every line has left.
  function automatic int low_beats_beyond_commits(string where, bit must_hold);
    int epoch_at [longint];
    longint beat;
    longint previous;
    int low_index;
    int low_between;
    int commits_between;
    int beyond;
    int spans_shown;
    line_record_t record;
    if (window_low_beats.size() == 0) return 0;
    foreach (board.lines[i]) begin
      record = board.lines[i];
      if (record.era != board.era) continue;
      beat = board.tuples[record.lane][record.serials[record.count - 1]].accept_cycle;
      if (beat < window_low_beats[0] - 200 || beat > window_low_beats[$] + 200) continue;
      if (epoch_at.exists(beat) && epoch_at[beat] != record.epoch) begin
        fail($sformatf("%s: lines of tuples accepted in cycle %0d tagged with epochs %0d and %0d",
                       where, beat, epoch_at[beat], record.epoch));
      end
      epoch_at[beat] = record.epoch;
    end

    beyond = 0;
    spans_shown = 0;
    low_index = 0;
    previous = -1;
    foreach (epoch_at[current]) begin
      if (previous >= 0) begin
        low_between = 0;
        while (low_index < window_low_beats.size() && window_low_beats[low_index] < current) begin
          if (window_low_beats[low_index] > previous) low_between++;
          low_index++;
        end
        commits_between = (epoch_at[current] - epoch_at[previous] + 512) % 512;
        if (low_between > commits_between) begin
          beyond += low_between - commits_between;
          if (must_hold && spans_shown < 8) begin
            fail($sformatf("%s: in_ready low in %0d beats between cycles %0d and %0d, with %0d commits among them",
                           where, low_between, previous, current, commits_between));
            spans_shown++;
          end
        end
      end
      previous = current;
    end
    return beyond;
  endfunction

  // random keys on every lane in every cycle with both egress readies high
  localparam int WINDOW_LENGTH = 4200;

  task automatic random_window(int threshold, output real efficiency, output int commits_in_window,
                               input int length = WINDOW_LENGTH);
    set_threshold(threshold);
    bring_up(threshold);
    key_mode = KEYS_RANDOM;
    valid_pct = 100;
    wait_cycles(1200);
    measure_window(length, efficiency, commits_in_window);
  endtask

  task automatic drain_window(string where, int commits_in_window, bit commit_beats_only);
    int beyond;
    if (commits_in_window == 0) fail($sformatf("%s: no split in the measured window", where));
    drain(where);
    beyond = low_beats_beyond_commits(where, commit_beats_only);
    note($sformatf("%s: in_ready low in %0d beats of the window that are not commit beats", where, beyond));
  endtask

  // runs
  task automatic test_workload();
    int threshold;
    real efficiency;
    int commits_in_window;
    bit commit_beats_only;
    int length;
    int epoch;
    longint window_end;
    threshold = 44;
    if ($value$plusargs("threshold=%d", threshold)) note($sformatf("threshold %0d", threshold));
    commit_beats_only = $test$plusargs("commit_beats_only");

    // A window of +window_cycles=N clk cycles, which the EPOCH reads at its edges lengthen by a few.
    // One longer than the default must see the split wave end, so the pool must be empty after it.
    length = WINDOW_LENGTH;
    if ($value$plusargs("window_cycles=%d", length)) note($sformatf("window of %0d cycles asked for", length));
    watchdog_cycles = 30000 + (length > WINDOW_LENGTH ? length - WINDOW_LENGTH : 0);
    random_window(threshold, efficiency, commits_in_window, length);
    if (length > WINDOW_LENGTH) begin
      window_end = cycle;
      read_epoch(epoch);
      note($sformatf("workload: %0d commits, %0d of them before the window, the last low beat %0d cycles before its end",
                     epoch, epoch - commits_in_window, window_low_beats.size() > 0 ? window_end - window_low_beats[$] : -1));
      if (epoch < POOL_LEAVES) begin
        fail($sformatf("workload: window of %0d cycles ended after %0d commits, before the pool of %0d leaves was used",
                       window_cycles, epoch, POOL_LEAVES));
      end
    end

    // The sign-off reads the window's figures from the default run alone.
    if (commit_beats_only) begin
      note($sformatf("workload at threshold %0d: ingress efficiency %0.5f", threshold, efficiency));
    end else begin
      $display("FIGURE ingress_efficiency %0.5f", efficiency);
      $display("FIGURE split_threshold %0d", threshold);
      $display("FIGURE window_commits %0d", commits_in_window);
      $display("FIGURE window_cycles %0d", window_cycles);
      $display("FIGURE window_ready_low %0d", window_low);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end
    drain_window("workload", commits_in_window, commit_beats_only);
  endtask

  // Workload key streams, as threshold and +seed. Each starts from a core reset with the random state
  // that its seed gives the workload run, and must hold in_ready low only in commit beats. A build of
  // six or seven lanes runs STREAMS_EIGHT too, and STREAMS_EIGHT_ONLY runs with eight lanes alone.
  // +streams=T:S,T:S runs others. The run ends with the egress balance and wait bound cases, since the
  // sign-off bench takes twelve runs at most.
  localparam int STREAMS_EIGHT [9][2] = '{'{8, 249}, '{8, 259}, '{10, 157}, '{12, 206}, '{16, 203},
                                          '{8, 104}, '{8, 151}, '{10, 101}, '{10, 282}};
  localparam int STREAMS_EIGHT_ONLY [3][2] = '{'{9, 219}, '{10, 289}, '{13, 120}};
  localparam int STREAMS_FIVE [5][2] = '{'{8, 1767}, '{10, 102}, '{10, 171}, '{10, 244}, '{10, 276}};

  task automatic test_streams();
    string list;
    string pair;
    int thresholds [$];
    int seeds [$];
    int threshold;
    int seed;
    int start;
    if (LANES == 5) begin
      foreach (STREAMS_FIVE[i]) begin
        thresholds.push_back(STREAMS_FIVE[i][0]);
        seeds.push_back(STREAMS_FIVE[i][1]);
      end
    end else begin
      if (LANES != 8) note($sformatf("streams: the streams found with eight lanes, run with %0d", LANES));
      foreach (STREAMS_EIGHT[i]) begin
        thresholds.push_back(STREAMS_EIGHT[i][0]);
        seeds.push_back(STREAMS_EIGHT[i][1]);
      end
      if (LANES == 8) begin
        foreach (STREAMS_EIGHT_ONLY[i]) begin
          thresholds.push_back(STREAMS_EIGHT_ONLY[i][0]);
          seeds.push_back(STREAMS_EIGHT_ONLY[i][1]);
        end
      end
    end
    if ($value$plusargs("streams=%s", list)) begin
      thresholds.delete();
      seeds.delete();
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] != ",") continue;
        pair = list.substr(start, i - 1);
        if ($sscanf(pair, "%d:%d", threshold, seed) != 2) begin
          fail($sformatf("streams: %s is not threshold:seed", pair));
          return;
        end
        thresholds.push_back(threshold);
        seeds.push_back(seed);
        start = i + 1;
      end
    end

    foreach (thresholds[i]) begin
      string where;
      real efficiency;
      int commits_in_window;
      where = $sformatf("stream %0d:%0d", thresholds[i], seeds[i]);
      watchdog_cycles = cycle + 15000;
      core_reset(8);
      seed_random(seeds[i]);
      random_window(thresholds[i], efficiency, commits_in_window);
      note($sformatf("%s: ingress efficiency %0.5f", where, efficiency));
      drain_window(where, commits_in_window, 1);
    end
    test_balance();
  endtask

  task automatic test_sequential();
    real efficiency;
    int commits_in_window;
    watchdog_cycles = 40000;
    bring_up(16'hFFFF);
    for (int lane = 0; lane < LANES; lane++) sequential_key[lane] = 0;
    key_mode = KEYS_SEQUENTIAL;
    wait_cycles(1500);
    measure_window(3000, efficiency, commits_in_window);
    note($sformatf("sequential keys: ingress efficiency %0.5f", efficiency));
    if (efficiency < 0.998) fail($sformatf("sequential keys: ingress efficiency %0.5f, below 0.998", efficiency));
    drain("sequential");
    queue_level();
  endtask

  // With egress held and every lane closing the same lines on the same beats, ingress stops when
  // the line queues reach their high level, after a fixed number of tuples. The first lines of the
  // leaves are one, two and three tuples long after the flush, so the lines come fast. The first 32
  // tuples of a lane close a line each and the next ones a line every second tuple. A lane that has
  // sent s lines past its queue asserts its high level at line 44 + s, and the beats of the next 19
  // cycles still reach the queue, so ingress stops after 32 + 2 * (12 + s) + 19 tuples.
  localparam int LINE_CREDITS = 4;
  localparam int EGRESS_HELD = 4;

  function automatic int stop_tuples(int sent);
    return 32 + 2 * (12 + sent) + 19;
  endfunction

  // Each held port fills its line buffers and the four registers after its merge (output and skid
  // register, then the slice at the pins). With equal queue levels the merge takes the lanes in turn,
  // so with n busy lanes on a port the lane that sends fewest sends 4 / n of the four, rounded down,
  // and stops ingress first. Alone, a lane sends 8 lines past its queue and stops after 91 tuples,
  // and with four busy lanes on a port each sends 5 and stops after 85.
  task automatic queue_level();
    int high_lanes;
    high_lanes = lanes_of_port(1);
    queue_stop($sformatf("queue level, lane %0d alone", LANES_LOW), LANES_LOW, 1, 2'b10,
               stop_tuples(LINE_CREDITS + EGRESS_HELD), LINE_CREDITS + EGRESS_HELD);
    queue_stop("queue level, lane 0 alone", 0, 1, 2'b01, stop_tuples(LINE_CREDITS + EGRESS_HELD),
               LINE_CREDITS + EGRESS_HELD);
    queue_stop($sformatf("queue level, lanes %0d to %0d", LANES_LOW, LANES - 1), LANES_LOW, high_lanes, 2'b10,
               stop_tuples(LINE_CREDITS + EGRESS_HELD / high_lanes), 120);
    queue_stop("queue level, both ports held", 0, LANES, 2'b11, stop_tuples(LINE_CREDITS + EGRESS_HELD / LANES_LOW),
               120);
  endtask

  // Once ready rises, a held port must pass a line in every cycle for at least streak lines. A port
  // with one or two busy lanes is held only to the lines waiting in its line buffers and registers,
  // because a queue's single port takes writes first, so two lanes that close a line in every beat
  // leave the merge gaps.
  task automatic queue_stop(string where, int first_lane, int lane_count, bit [1:0] hold, int expected, int streak);
    int accepted_before [LANES];
    int accepted_stop;
    int accepted_later;
    int lines_before;
    longint release_cycle;
    ready_pct[0] = hold[0] ? 0 : 100;
    ready_pct[1] = hold[1] ? 0 : 100;
    key_mode = KEYS_SCRIPT;
    for (int lane = first_lane; lane < first_lane + lane_count; lane++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int leaf = length - 1; leaf < PARTITIONS; leaf += 4) repeat (length) push_key(lane, model.key_for_leaf(leaf));
      end
    end
    for (int lane = 0; lane < LANES; lane++) accepted_before[lane] = board.tuples[lane].size();
    // A port that takes lines without limit never stops ingress, so the wait ends with the script.
    wait (in_ready === 1'b1);
    while (in_ready === 1'b1 && script[first_lane].size() > 0) begin
      @(posedge clk);
      #(0.2 * period_ns);
    end
    wait_cycles(2);
    accepted_stop = board.tuples[first_lane].size() - accepted_before[first_lane];
    for (int lane = first_lane + 1; lane < first_lane + lane_count; lane++) begin
      if (board.tuples[lane].size() - accepted_before[lane] != accepted_stop) begin
        fail($sformatf("%s: lane %0d took %0d tuples, lane %0d %0d", where, lane,
                       board.tuples[lane].size() - accepted_before[lane], first_lane, accepted_stop));
      end
    end
    note($sformatf("%s: ingress stopped after %0d tuples a lane", where, accepted_stop));
    if (accepted_stop != expected) begin
      fail($sformatf("%s: ingress stopped after %0d tuples a lane with egress held, expected %0d",
                     where, accepted_stop, expected));
    end
    wait_cycles(400);
    accepted_later = board.tuples[first_lane].size() - accepted_before[first_lane];
    if (accepted_later != accepted_stop) begin
      fail($sformatf("%s: %0d more tuples taken while egress was held", where, accepted_later - accepted_stop));
    end

    // rate once ready rises
    lines_before = board.lines.size();
    release_cycle = cycle;
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_cycles(streak + 40);
    for (int port = 0; port < 2; port++) begin
      longint last;
      int run;
      int busy;
      int port_streak;
      if (!hold[port]) continue;
      busy = 0;
      for (int lane = first_lane; lane < first_lane + lane_count; lane++) if (port_of_lane(lane) == port) busy++;
      port_streak = busy < 3 && busy * LINE_CREDITS + EGRESS_HELD < streak ? busy * LINE_CREDITS + EGRESS_HELD : streak;
      last = -1;
      run = 0;
      for (int i = lines_before; i < board.lines.size() && run < port_streak; i++) begin
        if (board.lines[i].port != port) continue;
        if (last >= 0 && board.lines[i].cycle != last + 1) break;
        if (last < 0 && board.lines[i].cycle > release_cycle + 3) break;
        last = board.lines[i].cycle;
        run++;
      end
      if (run < port_streak) begin
        fail($sformatf("%s: port %0d passed %0d lines back to back after ready rose, expected %0d",
                       where, port, run, port_streak));
      end
    end
    wait_scripts();
    drain(where);
  endtask

  // Egress balance. After a flush, one lane closes the staggered first lines of leaves 0 to 255 of
  // one, two and three tuples (192 lines in 448 beats, 80 more than a quarter line a beat), while
  // every other lane closes a line every fourth beat, which loads a port of four lanes to exactly
  // 100%. Such a port never drains its backlog, so the lane that is behind must catch up by taking
  // slots from the others until their queues hold about as many lines as its own. Ingress must hold
  // only in commit beats, since the port's queues together stay far below their high level. A lane's
  // waiting lines are counted from the beat that took the newest tuple of each line to the line's
  // egress cycle, and the lines of the flush that ends the case are left out.
  //
  // The cases put the lane behind on port 0 at threshold 10, and on port 1 at threshold 8 and with no
  // split. At 8 and 10 the steady traffic splits its 64 leaves in a wave of commits. +balance=L:T,L:T
  // runs other lanes and thresholds and leaves out the wait bound cases (+test=wait_bound runs those alone).
  localparam int QUEUE_HIGH = 44;
  localparam int BALANCE_BEATS = 1280;
  localparam int BALANCE_MARGIN = 8;

  task automatic test_balance();
    int behind [$];
    int thresholds [$];
    string list;
    int lane;
    int threshold;
    int start;
    behind = '{0, LANES - 1, LANES_LOW};
    thresholds = '{10, 8, 16'hFFFF};
    if ($value$plusargs("balance=%s", list)) begin
      behind.delete();
      thresholds.delete();
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] != ",") continue;
        if ($sscanf(list.substr(start, i - 1), "%d:%d", lane, threshold) != 2 || lane >= LANES) begin
          fail($sformatf("balance: %s is not lane:threshold", list.substr(start, i - 1)));
          return;
        end
        behind.push_back(lane);
        thresholds.push_back(threshold);
        start = i + 1;
      end
    end
    foreach (behind[i]) balance_case(behind[i], thresholds[i]);
    if (!$test$plusargs("balance")) begin
      wait_bound(0);
      wait_bound(1);
    end
  endtask

  task automatic balance_case(int behind, int threshold);
    string where;
    int leaves [$];
    int port;
    int port_lanes;
    longint first_beat;
    longint last_beat;
    int waiting [LANES];
    int total [2];
    int peak [2];
    int behind_end;
    int other_end;
    int worst_lead;
    longint worst_beat;
    int beyond;
    int lines_closed;
    port = port_of_lane(behind);
    port_lanes = lanes_of_port(port);
    where = $sformatf("balance, lane %0d behind at threshold %0d", behind, threshold);
    watchdog_cycles = cycle + 30000;

    // leaves 128 to 255 from a level-0 split of every partition, then a flush, so that every leaf
    // closes a staggered first line again
    core_reset(8);
    bring_up(1);
    for (int leaf = 0; leaf < PARTITIONS; leaf++) leaves.push_back(leaf);
    split_in_order(leaves);
    set_threshold(16'hFFFF);
    start_flush(1);
    wait_flush_done(where);
    set_threshold(threshold);

    // The lane behind alternates a tuple that closes a line with one that does not, so that its
    // queue, which takes writes first, can still be read in every other cycle.
    key_mode = KEYS_SCRIPT;
    for (int leaf = 0; leaf < 2 * PARTITIONS; leaf += 4) begin
      push_leaf(behind, leaf);
      push_leaf(behind, leaf + 3);
    end
    for (int leaf = 1; leaf < 2 * PARTITIONS; leaf += 4) repeat (2) push_leaf(behind, leaf);
    for (int leaf = 2; leaf < 2 * PARTITIONS; leaf += 4) repeat (3) push_leaf(behind, leaf);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beat = lane == behind ? 448 : 0; beat < BALANCE_BEATS; beat += 4) begin
        repeat (4) push_leaf(lane, 3 + (beat / 4) % 64 * 4);
      end
    end
    first_beat = cycle + 1;
    window_cycles = 0;
    window_accepted = 0;
    window_low = 0;
    window_low_beats.delete();
    window_on = 1;
    wait_scripts();
    window_on = 0;
    last_beat = last_accept_cycle;
    stop_traffic();
    wait_cycles(400);
    lines_closed = board.lines.size();
    drain(where);
    beyond = low_beats_beyond_commits(where, 1);

    // waiting lines of each lane, every fourth beat
    peak[0] = 0;
    peak[1] = 0;
    worst_lead = -1000;
    worst_beat = 0;
    behind_end = 0;
    other_end = 0;
    for (longint beat = first_beat; beat <= last_beat; beat += 4) begin
      int other;
      waiting_lines(beat, lines_closed, waiting);
      total[0] = 0;
      total[1] = 0;
      other = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total[port_of_lane(lane)] += waiting[lane];
        if (lane != behind && port_of_lane(lane) == port && waiting[lane] > other) other = waiting[lane];
      end
      for (int p = 0; p < 2; p++) if (total[p] > peak[p]) peak[p] = total[p];

      // the last 256 beats of full traffic
      if (beat + 256 > last_beat && waiting[behind] - other > worst_lead) begin
        worst_lead = waiting[behind] - other;
        worst_beat = beat;
        behind_end = waiting[behind];
        other_end = other;
      end
    end
    note($sformatf("%s: in_ready low in %0d of %0d beats, %0d of them not commit beats", where, window_low,
                   window_cycles, beyond));
    note($sformatf("%s: at most %0d and %0d lines waiting for ports 0 and 1, room for %0d and %0d", where, peak[0],
                   peak[1], QUEUE_HIGH * lanes_of_port(0), QUEUE_HIGH * lanes_of_port(1)));
    note($sformatf("%s: in the last 256 beats lane %0d waited with at most %0d lines more than the port's fullest other lane (%0d against %0d in cycle %0d)",
                   where, behind, worst_lead, behind_end, other_end, worst_beat));
    if (peak[port] >= QUEUE_HIGH * port_lanes) begin
      fail($sformatf("%s: bench: %0d lines waited for port %0d, which leaves its queues no room", where, peak[port],
                     port));
    end
    if (worst_lead > BALANCE_MARGIN) begin
      fail($sformatf("%s: lane %0d did not catch up: %0d lines waiting against %0d in the port's fullest other lane (cycle %0d)",
                     where, behind, behind_end, other_end, worst_beat));
    end
  endtask

  // Bounded wait at the merge. All lanes of a port but its last close a line every fourth beat, while
  // the port takes a line only every PERIOD cycles, PERIOD being chosen so that their queues fill to
  // the high level and ingress then holds with the port. The last lane then closes two lines and idles,
  // so by queue level it is the emptiest lane of the port until the others stop. Leaves 3, 7, 11 and
  // so on close their first line after a reset with the fourth tuple, so no tuple is left staged.
  //
  // Once a line is its lane's oldest in the merge's buffer, the merge passes it over at most PASS_LIMIT
  // times. Then it waits for the pop already chosen a cycle ahead and for each of the other n - 1
  // lanes of the port that is overdue as well. The EGRESS_HELD lines behind the merge leave first, so
  // at most EGRESS_HELD + PASS_LIMIT + n lines leave ahead of it, one per ready cycle. The lane's own
  // path to the buffer does not wait, since the lane is idle and holds all its credits. With L0 the
  // latency of a line through the idle port, measured first, a line may leave at most
  // L0 + PERIOD * (EGRESS_HELD + PASS_LIMIT + n + 1) cycles after the beat that took its last tuple,
  // or after the previous line of its lane left, whichever is later. The extra PERIOD covers the phase
  // of the ready pattern.
  localparam int PASS_LIMIT = 15;
  localparam int WAIT_BUSY_TUPLES = 1600;

  task automatic wait_bound(int port);
    string where;
    int port_lanes;
    int last_lane;
    int period;
    int bound;
    int unloaded;
    int lines_before;
    int found;
    int leaf;
    longint start;
    longint busy_end;
    line_record_t record;
    port_lanes = lanes_of_port(port);
    last_lane = first_lane_of_port(port) + port_lanes - 1;
    where = $sformatf("wait bound, lane %0d on port %0d", last_lane, port);
    if (port_lanes < 2) begin
      note($sformatf("%s: skipped, the port has one lane", where));
      return;
    end
    period = 4 / (port_lanes - 1) + 1;
    watchdog_cycles = cycle + 30000;
    core_reset(8);
    bring_up(32'hFFFF);
    key_mode = KEYS_SCRIPT;

    // latency through the idle port
    lines_before = board.lines.size();
    repeat (4) push_leaf(last_lane, 99);
    wait_scripts();
    wait_cycles(200);
    unloaded = -1;
    for (int i = lines_before; i < board.lines.size(); i++) begin
      record = board.lines[i];
      if (record.lane == last_lane && record.era == board.era) begin
        unloaded = int'(record.cycle - board.tuples[last_lane][record.serials[record.count - 1]].accept_cycle);
      end
    end
    if (unloaded < 0) begin
      fail($sformatf("%s: no line of the idle port", where));
      return;
    end
    bound = unloaded + period * (EGRESS_HELD + PASS_LIMIT + port_lanes + 1);

    // the other lanes of the port to their high level
    ready_period[port] = period;
    ready_pattern[port] = 16'b1;
    for (int lane = first_lane_of_port(port); lane < last_lane; lane++) begin
      for (int tuple = 0; tuple < WAIT_BUSY_TUPLES; tuple += 4) repeat (4) push_leaf(lane, 3 + (tuple / 4) % (PARTITIONS / 4) * 4);
    end
    start = cycle;
    while (in_ready === 1'b1 && cycle - start < 5000) @(posedge clk);
    if (in_ready === 1'b1) fail($sformatf("%s: bench: the busy lanes never held ingress", where));
    wait_cycles(100);

    // two lines of the last lane
    lines_before = board.lines.size();
    repeat (8) push_leaf(last_lane, 103);
    wait_scripts();
    busy_end = last_accept_cycle;
    ready_period[port] = 0;
    drain(where);

    found = 0;
    start = 0;
    for (int i = lines_before; i < board.lines.size(); i++) begin
      longint ready_from;
      int waited;
      int passed;
      record = board.lines[i];
      if (record.lane != last_lane || record.era != board.era) continue;
      ready_from = board.tuples[last_lane][record.serials[record.count - 1]].accept_cycle;
      if (start > ready_from) ready_from = start;
      waited = int'(record.cycle - ready_from);
      passed = 0;
      for (int k = lines_before; k < i; k++) begin
        if (board.lines[k].port == port && board.lines[k].cycle > ready_from) passed++;
      end
      note($sformatf("%s: line %0d left %0d cycles after cycle %0d, behind %0d lines of the port (bound %0d cycles, %0d through the idle port)",
                     where, found, waited, ready_from, passed, bound, unloaded));
      if (waited > bound) begin
        fail($sformatf("%s: line %0d of the lane waited %0d cycles, more than %0d, behind %0d lines of the port",
                       where, found, waited, bound, passed));
      end
      if (record.cycle > busy_end) note($sformatf("%s: line %0d left after the other lanes' last tuple", where, found));
      start = record.cycle;
      found++;
    end
    if (found != 2) fail($sformatf("%s: %0d lines of lane %0d left, expected 2", where, found, last_lane));
  endtask

  // Lines of each lane, among the first count lines, whose newest tuple was taken by a beat and which
  // had not left by then
  function automatic void waiting_lines(longint beat, int count, output int waiting [LANES]);
    line_record_t record;
    for (int lane = 0; lane < LANES; lane++) waiting[lane] = 0;
    for (int i = count - 1; i >= 0; i--) begin
      record = board.lines[i];
      if (record.cycle <= beat) break;
      if (record.era != board.era) continue;
      if (board.tuples[record.lane][record.serials[record.count - 1]].accept_cycle <= beat) waiting[record.lane]++;
    end
  endfunction

  task automatic test_random();
    watchdog_cycles = 60000;
    bring_up(6);
    key_mode = KEYS_RANDOM;
    valid_pct = 80;
    ready_pct[0] = 70;
    ready_pct[1] = 90;
    wait_cycles(2000);
    set_threshold(200);
    ready_pct[0] = 95;
    ready_pct[1] = 40;
    wait_cycles(1000);
    set_threshold(3);
    valid_pct = 100;
    wait_cycles(1000);
    start_flush(1);
    wait_flush_done("random: flush in traffic");
    ready_pct[0] = 50;
    ready_pct[1] = 50;
    set_threshold(10);
    wait_cycles(1500);

    // readies in fixed patterns: every other cycle in both phases, one cycle in three, two in three and
    // bursts of eight
    ready_period[0] = 2;
    ready_period[1] = 2;
    ready_pattern[0] = 16'b01;
    ready_pattern[1] = 16'b10;
    wait_cycles(600);
    ready_pattern[0] = 16'b10;
    ready_pattern[1] = 16'b01;
    wait_cycles(600);
    ready_period[0] = 3;
    ready_period[1] = 3;
    ready_pattern[0] = 16'b011;
    ready_pattern[1] = 16'b001;
    wait_cycles(600);
    ready_pattern[0] = 16'b001;
    ready_pattern[1] = 16'b110;
    wait_cycles(600);
    ready_period[0] = 16;
    ready_period[1] = 16;
    ready_pattern[0] = 16'h00FF;
    ready_pattern[1] = 16'h0F0F;
    wait_cycles(800);
    start_flush(1);
    wait_flush_done("random: flush with ready patterns");
    ready_period[0] = 0;
    ready_period[1] = 0;
    drain("random");
    board.check_bit_values("random");

    // The carry keys take the random state of a run without +seed, so they stay the same whatever
    // seed the traffic above had.
    carry_keys();
  endtask

  task automatic test_stall();
    watchdog_cycles = 60000;
    bring_up(5);
    key_mode = KEYS_RANDOM;
    valid_pct = 100;
    wait_cycles(600);

    // one port held while crossings are in flight
    ready_pct[0] = 0;
    wait_cycles(700);
    ready_pct[0] = 100;
    wait_cycles(400);

    // both ports held
    ready_pct[0] = 0;
    ready_pct[1] = 0;
    wait_cycles(400);
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_cycles(300);
    ready_pct[0] = 20;
    ready_pct[1] = 60;
    wait_cycles(1000);

    // flush with egress held low
    ready_pct[0] = 0;
    ready_pct[1] = 0;
    start_flush(1);
    wait_cycles(900);
    begin
      logic [31:0] status;
      read_status(status);
      if (status[STATUS_FLUSH_DONE]) fail("stall: flush done while both egress ports were held");
      if (!status[STATUS_FLUSH_BUSY]) fail("stall: flush not busy while both egress ports were held");
    end
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_flush_done("stall: flush under stall");
    wait_cycles(300);
    drain("stall");

    // A flush with one line held in one egress register and every buffer behind it empty, while
    // the other port has nothing at all.
    for (int port = 0; port < 2; port++) begin
      logic [31:0] status;
      ready_pct[0] = 0;
      ready_pct[1] = 0;
      key_mode = KEYS_SCRIPT;
      push_key(first_lane_of_port(port), model.random64());
      wait_scripts();
      wait_cycles(100);
      start_flush(1);
      wait_cycles(1500);
      read_status(status);
      if (status[STATUS_FLUSH_DONE]) fail($sformatf("stall: flush done with a line held in egress register %0d", port));
      if (!status[STATUS_FLUSH_BUSY]) fail($sformatf("stall: flush not busy with a line held in egress register %0d", port));
      ready_pct[0] = 100;
      ready_pct[1] = 100;
      wait_flush_done($sformatf("stall: one line held at port %0d", port));
    end
    drain("stall: one line held");

    // Every register after each merge holding a line, with the buffers behind them empty. The core
    // reset gives the map that the bench knows, so each tuple goes to the leaf it was made for.
    core_reset(8);
    bring_up(16'hFFFF);
    for (int port = 0; port < 2; port++) held_lines_flush(port, EGRESS_HELD);
    drain("stall: registers held");
  endtask

  // STATUS read back to back: the flush must stay busy and not done
  task automatic expect_flush_busy(string where, int cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (cycle - start < cycles) begin
      read_status(status);
      if (status[STATUS_FLUSH_DONE] || !status[STATUS_FLUSH_BUSY]) begin
        fail($sformatf("%s: STATUS %h, expected the flush busy and not done", where, status));
        return;
      end
    end
  endtask

  // One tuple each in count leaves of the port's first lane, where one tuple closes no line, so the
  // flush sends count lines in leaf order. With ready held they fill the registers after the merge.
  // A one-cycle ready lets exactly one go, and the flush stays busy until the last one has left.
  task automatic held_lines_flush(int port, int count);
    int leaves [$];
    int lines_before;
    int taken;
    string where;
    where = $sformatf("stall: %0d lines held at port %0d", count, port);
    ready_pct[0] = 0;
    ready_pct[1] = 0;
    key_mode = KEYS_SCRIPT;
    for (int n = 0; n < count; n++) begin
      leaves.push_back(4 * n + 1 + n % 3);
      push_key(first_lane_of_port(port), model.key_for_leaf(leaves[n]));
    end
    wait_scripts();
    wait_cycles(50);
    lines_before = board.lines.size();
    start_flush(1);
    wait_cycles(700);
    expect_flush_busy(where, 300);
    for (int n = 0; n < count; n++) begin
      if ((port == 0 ? eg0_valid : eg1_valid) !== 1'b1) fail($sformatf("%s: no line shown with %0d left", where, count - n));
      ready_pulses[port] = 1;
      wait_cycles(30);
      taken = board.lines.size() - lines_before;
      if (taken != n + 1) begin
        fail($sformatf("%s: %0d lines taken after %0d one-cycle readies", where, taken, n + 1));
        break;
      end
      if (board.lines[lines_before + n].port != port || board.lines[lines_before + n].leaf != leaves[n]) begin
        fail($sformatf("%s: line %0d left from port %0d leaf %0d, expected port %0d leaf %0d", where, n,
                       board.lines[lines_before + n].port, board.lines[lines_before + n].leaf, port, leaves[n]));
      end
      if (n < count - 1) expect_flush_busy($sformatf("%s, %0d left", where, count - 1 - n), 120);
    end
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_flush_done(where);
    if (board.lines.size() - lines_before != count) begin
      fail($sformatf("%s: %0d lines left in all, expected %0d", where, board.lines.size() - lines_before, count));
    end
  endtask

  task automatic test_flush();
    logic [31:0] status;
    watchdog_cycles = 60000;
    bring_up(16'hFFFF);
    key_mode = KEYS_RANDOM;
    valid_pct = 100;
    wait_cycles(500);

    // the last accepted beat right ahead of the flush, at several distances
    for (int round = 0; round < 4; round++) begin
      int gap;
      gap = round == 3 ? 40 : 3 * round;
      fork
        start_flush(1);
        begin
          wait (s_axil_awvalid === 1'b1);
          wait_cycles(gap);
          key_mode = KEYS_IDLE;
        end
      join
      wait_flush_done($sformatf("flush: behind the last beat, gap %0d", gap));
      board.check_drained("flush: every tuple left", 0);
      read_status(status);
      if (!status[STATUS_FLUSH_DONE]) fail("flush: FLUSH_DONE cleared without a new flush");
      key_mode = KEYS_RANDOM;
      wait_cycles(300);
    end

    // a flush while traffic runs on, commits in flight and egress back-pressure, and a second
    // FLUSH write while it runs
    set_threshold(4);
    ready_pct[0] = 60;
    ready_pct[1] = 80;
    wait_cycles(800);
    start_flush(1);
    read_status(status);
    if (!status[STATUS_FLUSH_BUSY]) fail("flush: FLUSH_BUSY clear after the FLUSH write");
    reg_write(REG_CTRL, 32'h3);
    wait_flush_done("flush: commits in flight");
    wait_cycles(500);

    // a flush that also disables ingress
    start_flush(0);
    wait_flush_done("flush: with ingress disabled");
    board.check_drained("flush: ingress disabled", 0);
    wait_cycles(50);
    if (in_ready !== 1'b0) fail("flush: in_ready high with ENABLE cleared");
    read_status(status);
    if (status[STATUS_INGRESS_READY]) fail("flush: INGRESS_READY set with ENABLE cleared");
    reg_expect(REG_CTRL);
    set_enable(1);
    read_status(status);
    if (!status[STATUS_FLUSH_DONE]) fail("flush: FLUSH_DONE cleared by an ENABLE write");
    wait_ingress_ready(1000);
    wait_cycles(500);
    drain("flush");
  endtask

  task automatic test_neighbour();
    watchdog_cycles = 40000;
    bring_up(16'hFFFF);
    key_mode = KEYS_SCRIPT;

    // neighbour leaves of one word, no splits
    for (int i = 0; i < 48; i++) begin
      push_key(0, model.key_for_leaf(i % 2 == 0 ? 4 : 5));
      if (i % 2 == 0) push_key(1, model.key_for_leaf(4 + (i / 2) % 2)); else push_bubble(1);
      push_key(2, model.key_for_leaf(4 + (i / 2) % 2));
      if (i % 3 == 0) push_key(3, model.key_for_leaf(4 + (i / 3) % 2)); else push_bubble(3);
      push_key(4, model.key_for_leaf(4));
      fold_key(5, model.key_for_leaf(4 + int'(model.random64() % 2)));
      fold_key(6, model.key_for_leaf(4 + i % 4));
      fold_key(7, model.key_for_leaf(2 + i % 2));
    end
    wait_scripts();
    run_folded("neighbour: leaves 4 and 5");
    for (int i = 0; i < 40; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((i + lane) % 3 == 0) push_bubble(lane); else push_key(lane, model.key_for_leaf(4 + (i + lane) % 2));
      end
    end
    wait_scripts();
    start_flush(1);
    wait_flush_done("neighbour: leaves 4 and 5");

    // new leaves 128 and 129 share a word too
    set_threshold(24);
    cross_leaf(0, 8, 24);
    populate(8);
    cross_leaf(0, 9, 24);
    populate(9);
    key_mode = KEYS_SCRIPT;
    for (int i = 0; i < 20; i++) begin
      push_key(1, model.key_for_leaf(i % 2 == 0 ? 128 : 129));
      if (i % 2 == 0) push_key(2, model.key_for_leaf(128 + (i / 2) % 2)); else push_bubble(2);
      push_key(3, model.key_for_leaf(8 + i % 2));
      push_key(4, model.key_for_leaf(i % 2 == 0 ? 129 : 9));
    end
    wait_scripts();

    // a split in the middle of a neighbour stream
    for (int i = 0; i < 60; i++) push_key(0, model.key_for_leaf(i % 2 == 0 ? 128 : 129));
    wait_scripts();
    wait_epoch(model.epoch + 2, 4000);
    board.expect_split(board.era, 128, 3, 4, -1, 1);
    board.expect_split(board.era, 129, 3, 4, -1, 1);
    for (int round = 0; round < 3; round++) begin
      populate(8);
      populate(9);
    end

    drain("neighbour");

    // every lane alone crosses an even and an odd leaf, spaced and forwarded
    core_reset(8);
    bring_up(12);
    for (int lane = 0; lane < LANES; lane++) begin
      int first;
      first = 48 + 8 * lane;
      cross_alone(lane, first, -1, 12, 3);
      cross_alone(lane, first + 3, -1, 12, 3);
      cross_alone(lane, first + 5, first + 4, 12, 0);
      cross_alone(lane, first + 6, first + 7, 12, 0);
      populate(first);
      populate(first + 3);
      populate(first + 5);
      populate(first + 6);
    end
    grant_order();
    drain("neighbour: lanes alone");
  endtask

  // Keys whose product with one seed is within a small distance r of 2^63 or of 0 mod 2^64 need a
  // carry through almost every product bit, so a fault in a low partial product flips bit 63. Each
  // seed is the base multiplier times the inverse of a small odd c, so such a key's base product is
  // c times the seed product and lands in partition 63, 64, 127 or 0 next to a partition border,
  // where the same carry moves the partition. Those four partitions are split on both sides first.
  localparam int CARRY_PARTITIONS [4] = '{63, 64, 127, 0};

  function automatic logic [63:0] carry_key(int partition, logic [63:0] seed);
    logic [63:0] value;
    logic [63:0] distance;
    logic [63:0] product;
    int width;
    value = model.random64();
    width = int'(value[63:58]) % 52;
    distance = model.random64() & ((64'd1 << width) - 64'd1);
    case (partition)
      63: product = 64'h7FFF_FFFF_FFFF_FFFF - distance;
      64: product = 64'h8000_0000_0000_0000 + distance;
      127: product = 64'hFFFF_FFFF_FFFF_FFFF - distance;
      default: product = distance;
    endcase
    return product * odd_inverse(seed);
  endfunction

  task automatic carry_era(logic [63:0] base, int factor_first, int keys_per_lane);
    logic [63:0] seed;
    logic [63:0] entry;
    logic [63:0] key;
    int leaves [$];
    int partition;
    int unit;
    reg_write(REG_BASE_LO, base[31:0]);
    reg_write(REG_BASE_HI, base[63:32]);
    for (int s = 0; s < 8; s++) begin
      seed = base * odd_inverse(64'(factor_first + 2 * s));
      reg_write(REG_SEED_LO + 12'(8 * s), seed[31:0]);
      reg_write(REG_SEED_LO + 12'(8 * s + 4), seed[63:32]);
    end
    reg_expect(REG_BASE_LO);
    reg_expect(REG_SEED_LO + 12'h3C);
    bring_up(1);

    // level 0, then both level-1 leaves of each partition
    foreach (CARRY_PARTITIONS[i]) leaves.push_back(CARRY_PARTITIONS[i]);
    split_in_order(leaves);
    leaves.delete();
    foreach (CARRY_PARTITIONS[i]) begin
      leaves.push_back(CARRY_PARTITIONS[i]);
      leaves.push_back(entry_leaf(model.entries[CARRY_PARTITIONS[i]], 2));
    end
    split_in_order(leaves);
    foreach (CARRY_PARTITIONS[i]) begin
      entry = model.entries[CARRY_PARTITIONS[i]];
      if (entry[2:0] != 3'b111) fail($sformatf("bench: partition %0d not split on both sides", CARRY_PARTITIONS[i]));
    end

    // carry keys for the seed of each rehash level, and plain keys for every leaf
    key_mode = KEYS_SCRIPT;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < keys_per_lane; n++) begin
        partition = CARRY_PARTITIONS[model.random64() % 4];
        entry = model.entries[partition];
        unit = int'(model.random64() % 4);
        case (unit)
          0: seed = model.hash.seeds[entry[5:3]];
          1: seed = model.hash.seeds[entry[8:6]];
          2: seed = model.hash.seeds[entry[11:9]];
          default: seed = model.hash.seeds[model.random64() % 8];
        endcase
        key = carry_key(partition, seed);
        if (partition_of(model.hash.base, key) != partition) begin
          fail($sformatf("bench: carry key %h falls in partition %0d, not %0d", key,
                         partition_of(model.hash.base, key), partition));
        end
        push_key(lane, key);
        if (n % 8 == 0) push_key(lane, model.key_in_partition(partition));
      end
    end
    wait_scripts(40000);
    drain("carry");
  endtask

  // each era from a core reset, which unlocks the hash
  task automatic carry_keys();
    watchdog_cycles = cycle + 60000;
    core_reset(8);
    seed_random(0);
    carry_era(BASE_RESET, 3, 1500);
    core_reset(8);
    carry_era(~BASE_RESET | 64'd1, 19, 1500);
  endtask

  // Round-robin order of the split engine: lane n alone crosses, then two lanes cross in the same beat.
  // The first commit must take lane n + 1 (or the lowest lane when n is the last), while the other
  // lane sits where a wrong last-served lane would put it first.
  task automatic grant_order();
    int leaves [$];
    int first_lane;
    int second_lane;
    int first_leaf;
    int second_leaf;
    int epoch_before;
    int epoch;
    int seed;
    int level;
    wait_cycles(100);
    set_threshold(1);
    for (int lane = 0; lane < LANES; lane++) begin
      cross_alone(lane, 16 + 3 * lane, -1, 1, 0);
      leaves.push_back(16 + 3 * lane);
      first_lane = (lane + 1) % LANES;
      second_lane = ((lane & 2) == 0 ? lane + 3 : lane - 1) % LANES;
      first_leaf = 17 + 3 * lane;
      second_leaf = 18 + 3 * lane;
      epoch_before = model.epoch;
      key_mode = KEYS_SCRIPT;
      push_key(first_lane, model.key_for_leaf(first_leaf));
      push_key(second_lane, model.key_for_leaf(second_leaf));
      wait_scripts();
      wait_cycles(120);
      read_epoch(epoch);
      if (epoch != epoch_before + 1 && epoch != epoch_before + 2) begin
        fail($sformatf("grant order: %0d commits after lanes %0d and %0d crossed together, expected 1 or 2",
                       epoch - epoch_before, first_lane, second_lane));
      end
      model.commit(first_leaf, seed, level);
      board.expect_split(board.era, first_leaf, epoch_before + 1, epoch_before + 1, seed, level);
      leaves.push_back(first_leaf);
      if (epoch == epoch_before + 2) begin
        model.commit(second_leaf, seed, level);
        board.expect_split(board.era, second_leaf, epoch_before + 2, epoch_before + 2, seed, level);
        leaves.push_back(second_leaf);
      end
      note($sformatf("grant order: after lane %0d, lanes %0d and %0d together gave %0d commits",
                     lane, first_lane, second_lane, epoch - epoch_before));
    end

    // tuples for the new leaves, below any crossing
    set_threshold(16'hFFFF);
    foreach (leaves[i]) populate(leaves[i], 4);
  endtask

  task automatic test_commits();
    int seed;
    int level;
    int sibling;
    int epoch_before;
    int epoch_after;
    watchdog_cycles = 60000;
    bring_up(16);

    // a level-2 split that would reuse the level-1 seed
    cross_leaf(0, 3, 16);
    populate(3);
    for (int i = 0; i < 7; i++) begin
      cross_leaf(0, 10 + 10 * i, 16);
      populate(10 + 10 * i);
    end
    cross_leaf(0, 3, 16);
    populate(3);
    for (int i = 0; i < 6; i++) begin
      cross_leaf(0, 11 + 10 * i, 16);
      populate(11 + 10 * i);
    end
    cross_leaf(0, 128, 16);
    populate(3);
    populate(3);

    // sibling race: the loser's report goes stale and must come again
    cross_leaf(0, 80, 16);
    populate(80);
    sibling = 127 + model.epoch;
    epoch_before = model.epoch;
    key_mode = KEYS_SCRIPT;
    for (int i = 0; i < 40; i++) begin
      push_key(0, model.key_for_leaf(80));
      push_key(1, model.key_for_leaf(sibling));
    end
    wait_scripts();
    wait_epoch(epoch_before + 2, 4000);
    board.expect_split(board.era, 80, epoch_before + 1, epoch_before + 2, -1, 1);
    board.expect_split(board.era, sibling, epoch_before + 1, epoch_before + 2, -1, 1);
    model.commit(80, seed, level);
    model.commit(sibling, seed, level);
    populate(80);
    populate(80);

    // leaves already past a lowered threshold
    set_threshold(1000);
    key_mode = KEYS_SCRIPT;
    for (int i = 0; i < 40; i++) begin
      push_key(2, model.key_for_leaf(90));
      push_key(2, model.key_for_leaf(91));
      push_key(2, model.key_for_leaf(92));
    end
    wait_scripts();
    wait_cycles(100);
    wait_epoch(model.epoch, 100);
    set_threshold(20);
    wait_cycles(100);
    wait_epoch(model.epoch, 100);
    for (int leaf = 90; leaf <= 92; leaf++) begin
      cross_leaf(2, leaf, 1);
      populate(leaf);
    end

    // Sibling race inside one commit's latency: the sibling crosses a few beats behind its leaf, its
    // report carries the old entry version and is dropped, and it comes again with the next tuple.
    // Lanes 2 to 7 stream another leaf, so some lines span the commit beat.
    set_threshold(16);
    for (int race = 0; race < 2; race++) begin
      int leaf;
      int sibling_leaf;
      int stream_leaf;
      int gap;
      int first_serial;
      logic [63:0] last_key;
      longint crossing_beat;
      longint sibling_beat;
      longint beat;
      leaf = race == 0 ? 33 : 44;
      stream_leaf = race == 0 ? 36 : 47;
      gap = race == 0 ? 2 : 10;
      cross_leaf(0, leaf, 16);
      populate(leaf);
      sibling_leaf = 127 + model.epoch;
      epoch_before = model.epoch;
      board.open_epoch_window(epoch_before, 1);
      commit_beat_log.delete();
      first_serial = board.tuples[1].size();
      key_mode = KEYS_SCRIPT;
      repeat (16) push_key(0, model.key_for_leaf(leaf));
      repeat (gap) push_bubble(1);
      repeat (16) push_key(1, model.key_for_leaf(sibling_leaf));
      repeat (60) push_bubble(1);
      for (int lane = 2; lane < LANES; lane++) begin
        repeat (26 + lane) push_bubble(lane);
        repeat (13) push_key(lane, model.key_for_leaf(stream_leaf));
      end
      last_key = model.key_for_leaf(sibling_leaf);
      wait_scripts();
      read_epoch(epoch_after);
      if (epoch_after != epoch_before + 1) begin
        fail($sformatf("sibling race, gap %0d: EPOCH %0d, expected %0d with the sibling's report stale",
                       gap, epoch_after, epoch_before + 1));
      end
      crossing_beat = board.tuples[0][board.tuples[0].size() - 1].accept_cycle;
      sibling_beat = board.tuples[1][first_serial + 15].accept_cycle;
      beat = commit_beat_log.size() > 0 ? commit_beat_log[0] : 0;
      if (sibling_beat <= crossing_beat || sibling_beat >= beat) begin
        fail($sformatf("bench: sibling crossing in beat %0d is not between the crossing in beat %0d and the commit beat %0d",
                       sibling_beat, crossing_beat, beat));
      end
      note($sformatf("sibling race: leaf %0d crossed in beat %0d, sibling %0d in beat %0d, commit beat %0d",
                     leaf, crossing_beat, sibling_leaf, sibling_beat, beat));
      push_key(1, last_key);
      wait_scripts();
      wait_epoch(epoch_before + 2, 4000);
      board.close_epoch_window();
      model.commit(leaf, seed, level);
      board.expect_split(board.era, leaf, epoch_before + 1, epoch_before + 1, seed, level);
      model.commit(sibling_leaf, seed, level);
      board.expect_split(board.era, sibling_leaf, epoch_before + 2, epoch_before + 2, seed, level);
      populate(leaf);
      populate(leaf);
    end

    // Each lane alone splits a fresh partition three times, the last at the leaf that the first split
    // made. Every crossing carries the entry that the lane's own map holds, so a lane whose map has a
    // wrong version after the second split has its third report dropped as stale and the leaf never
    // splits. The other lanes put 21 tuples or a few more in the partition after each split, so that
    // every leaf takes some, below the threshold.
    for (int lane = 0; lane < LANES; lane++) begin
      int partition;
      partition = 110 + lane;
      for (int split = 0; split < 3; split++) begin
        cross_leaf(lane, split < 2 ? partition : entry_leaf(model.entries[partition], 2), 16);
        for (int other = 0; other < LANES; other++) begin
          if (other != lane) repeat ((21 + LANES - 2) / (LANES - 1)) push_key(other, model.key_in_partition(partition));
        end
        wait_scripts();
      end
    end

    commit_line_lengths();

    // two crossings in one cycle in different lanes
    set_threshold(16);
    epoch_before = model.epoch;
    key_mode = KEYS_SCRIPT;
    for (int i = 0; i < 16; i++) begin
      push_key(3, model.key_for_leaf(17));
      push_key(4, model.key_for_leaf(100));
    end
    wait_scripts();
    wait_epoch(epoch_before + 2, 4000);
    board.expect_split(board.era, 17, epoch_before + 1, epoch_before + 2, -1, 0);
    board.expect_split(board.era, 100, epoch_before + 1, epoch_before + 2, -1, 0);
    populate(17);
    populate(100);

    // partition 17 splits again
    epoch_before += 2;
    key_mode = KEYS_SCRIPT;
    for (int i = 0; i < 40; i++) push_key(5 % LANES, model.key_in_partition(17));
    wait_scripts();
    wait_cycles(60);
    read_epoch(epoch_after);
    if (epoch_after != epoch_before + 1 && epoch_after != epoch_before + 2) begin
      fail($sformatf("partition 17 split again %0d times, expected one or two", epoch_after - epoch_before));
    end
    board.expect_partition_split(board.era, 17, epoch_before + 1, epoch_before + 2);
    note($sformatf("partition 17 split again: EPOCH %0d", epoch_after));
    repeat (5) populate(17);
    drain("commits");

    // tuples held across commits, from a core reset so that every count and staging slot is known
    core_reset(8);
    bring_up(16);
    held_round(0, LANES - 1, 0);
    held_round(LANES - 1, 0, 32);
    drain("commits: held tuples");
  endtask

  // After a commit the split leaf and the new leaf close lines of four in every lane, and after a flush
  // both close a staggered first line again. Lane 0 holds the one staged tuple of the split leaf across
  // the commit, so its next tuple of that leaf first sends it as a line of one with the old epoch. Lanes
  // 1 to 3 send tuples of the new leaf's word neighbour on both sides of the commit beat.
  task automatic commit_line_lengths();
    int leaf;
    int neighbour;
    int new_leaf;
    int epoch_before;
    int seed;
    int level;
    set_threshold(16);

    // the neighbour takes a leaf id that is a multiple of four, so the new leaf's first line would be two long
    for (int filler = 120; (FIRST_NEW_LEAF + model.epoch) % 4 != 0; filler++) begin
      cross_leaf(0, filler, 16);
      populate(filler);
    end
    cross_leaf(0, 24, 16);
    neighbour = FIRST_NEW_LEAF + model.epoch - 1;
    new_leaf = neighbour + 1;

    // leaf 26 crosses in lane 0, where its first line was three long and one tuple is staged
    leaf = 26;
    epoch_before = model.epoch;
    key_mode = KEYS_SCRIPT;
    repeat (16) push_key(0, model.key_for_leaf(leaf));
    for (int lane = 1; lane <= 3; lane++) begin
      repeat (26 + 2 * lane) push_bubble(lane);
      repeat (12) push_key(lane, model.key_for_leaf(neighbour));
    end
    wait_scripts();
    wait_epoch(epoch_before + 1, 4000);
    model.commit(leaf, seed, level);
    board.expect_split(board.era, leaf, model.epoch, model.epoch, seed, level);
    if (FIRST_NEW_LEAF + model.epoch - 1 != new_leaf) fail($sformatf("bench: leaf %0d split into leaf %0d", leaf, new_leaf));

    next_lines("after a commit", leaf, new_leaf, 0, 1, epoch_before);
    start_flush(1);
    wait_flush_done("commit line lengths");
    next_lines("after a flush", leaf, new_leaf);
  endtask

  // Four tuples of each leaf in lanes 0, 2 and 5, and the length of the first line that each closes.
  // In held_lane the first leaf's first line must be its held_count tuples held across the commit,
  // tagged held_epoch, and the line of four follows it.
  task automatic next_lines(string where, int first_leaf, int second_leaf, int held_lane = -1, int held_count = 0,
                            int held_epoch = 0);
    int lanes [3] = '{0, 2, LANES > 5 ? 5 : 4};
    int leaves [2];
    int expected [2];
    int lines_before;
    int found;
    int wanted;
    bit held;
    leaves[0] = first_leaf;
    leaves[1] = second_leaf;
    foreach (leaves[k]) expected[k] = model.next_line(leaves[k]);
    wait_cycles(60);
    lines_before = board.lines.size();
    key_mode = KEYS_SCRIPT;
    foreach (lanes[l]) begin
      repeat (4) begin
        push_key(lanes[l], model.key_for_leaf(leaves[0]));
        push_key(lanes[l], model.key_for_leaf(leaves[1]));
      end
    end
    wait_scripts();
    wait_cycles(100);
    foreach (lanes[l]) begin
      foreach (leaves[k]) begin
        held = lanes[l] == held_lane && k == 0;
        wanted = held ? 2 : 1;
        found = 0;
        for (int i = lines_before; i < board.lines.size() && found < wanted; i++) begin
          if (board.lines[i].lane != lanes[l] || board.lines[i].leaf != leaves[k]) continue;
          found++;
          if (held && found == 1) begin
            if (board.lines[i].count != held_count || board.lines[i].epoch != held_epoch) begin
              fail($sformatf("line lengths %s: lane %0d leaf %0d sent %0d tuples with epoch %0d first, expected the %0d held across the commit with epoch %0d",
                             where, lanes[l], leaves[k], board.lines[i].count, board.lines[i].epoch, held_count,
                             held_epoch));
            end
          end else if (board.lines[i].count != expected[k]) begin
            fail($sformatf("line lengths %s: lane %0d leaf %0d closed its next line at %0d tuples, expected %0d",
                           where, lanes[l], leaves[k], board.lines[i].count, expected[k]));
          end
        end
        if (found < wanted) begin
          fail($sformatf("line lengths %s: lane %0d leaf %0d closed %0d lines, expected %0d", where, lanes[l],
                         leaves[k], found, wanted));
        end
      end
    end
    note($sformatf("line lengths %s: leaves %0d and %0d, next lines of %0d and %0d tuples expected", where,
                   leaves[0], leaves[1], expected[0], expected[1]));
  endtask

  // Rounds of tuples held across commits. A round runs in one lane, and a lane of the other port splits
  // one of its leaves a second time. Every line of the round's leaves must match what the rules give
  // (expected_lines), tuples, epoch and leaving cycle included. After their staggered first lines, the
  // leaves single, pair and triple have 1, 2 and 3 tuples staged when their 16th tuple in the lane
  // crosses threshold 16, and so has kept 1.
  localparam int SENT_BY_TUPLE = 0;
  localparam int SENT_BY_RELEASE = 1;
  localparam int SENT_BY_COMMIT = 2;
  localparam int SENT_BY_FLUSH = 3;

  typedef struct packed {
    logic [3:0][63:0] keys;
    int count;
    int epoch;
    longint beat;
    int cause;
  } expected_line_t;

  // split leaves of the round in the order of commit_beat_log, the cycle in which its flush began, and
  // the lines of one leaf that expected_lines gives
  int held_leaves [$];
  longint held_flush_cycle;
  expected_line_t held_expected [$];

  task automatic held_round(int lane, int other, int first);
    string where;
    int single;
    int neighbour;
    int pair;
    int triple;
    int kept;
    int line_start;
    longint lane_start;
    longint other_start;
    int epoch_base;
    int segment;
    longint crossing;
    int latency [2];
    where = $sformatf("held tuples, round of lane %0d", lane);
    single = first + 2;
    neighbour = first + 3;
    pair = first + 5;
    triple = first + 8;
    kept = first + 14;
    line_start = board.lines.size();
    lane_start = board.next_sequence(lane);
    other_start = board.next_sequence(other);
    epoch_base = model.epoch;
    segment = board.segment();
    held_leaves.delete();
    commit_beat_log.delete();
    board.open_epoch_window(epoch_base, 0);
    key_mode = KEYS_SCRIPT;

    // one tuple held, with the word neighbour right behind the commit beat
    crossing = board.next_sequence(lane) + 15;
    repeat (16) push_leaf(lane, single);
    repeat (COMMIT_DISTANCE - 1) push_bubble(lane);
    push_leaf(lane, neighbour);
    commit_ahead(single);
    held_commit(where, lane, crossing);
    script_beat(where, lane, 1, neighbour);

    // The other lane splits the leaf again while its tuple is held. The neighbour follows that commit
    // beat too, and the leaf's next tuple in the beat after it sends the held tuple through the
    // neighbour's word. Two lines of four from slot 1 follow.
    crossing = board.next_sequence(other) + 15;
    repeat (16) push_leaf(other, single);
    repeat (15 + COMMIT_DISTANCE) push_bubble(lane);
    push_leaf(lane, neighbour);
    commit_ahead(single);
    repeat (8) push_leaf(lane, single);
    held_commit(where, other, crossing);
    script_beat(where, lane, 1, neighbour);
    script_beat(where, lane, 2, single);

    // two tuples held and sent by a tuple right behind the commit beat, then a line of four from slot 2
    crossing = board.next_sequence(lane) + 15;
    repeat (16) push_leaf(lane, pair);
    repeat (COMMIT_DISTANCE - 1) push_bubble(lane);
    commit_ahead(pair);
    repeat (4) push_leaf(lane, pair);
    held_commit(where, lane, crossing);
    script_beat(where, lane, 1, pair);

    // The tuple that sent the held ones counts, so the 14th tuple after that line takes the count to 18
    // and crosses. Slots 2 and 0 are then held, a tuple long after the commit sends them, and the flush
    // sends that tuple alone with its own epoch.
    set_threshold(18);
    wait_cycles(20);
    crossing = board.next_sequence(lane) + 13;
    repeat (14) push_leaf(lane, pair);
    commit_ahead(pair);
    held_commit(where, lane, crossing);
    set_threshold(16);
    wait_cycles(100);
    push_leaf(lane, pair);
    wait_scripts();

    // three tuples leave with the commit
    crossing = board.next_sequence(lane) + 15;
    repeat (16) push_leaf(lane, triple);
    commit_ahead(triple);
    held_commit(where, lane, crossing);
    repeat (4) push_leaf(lane, triple);
    wait_scripts();

    // one tuple held until the flush
    crossing = board.next_sequence(lane) + 15;
    repeat (16) push_leaf(lane, kept);
    commit_ahead(kept);
    held_commit(where, lane, crossing);
    wait_cycles(60);
    board.close_epoch_window();
    held_flush_cycle = cycle;
    start_flush(1);
    wait_flush_done(where);

    // staggered first lines after the flush, with nothing held, from slot 1 for the first two leaves
    repeat (3) push_leaf(lane, single);
    repeat (2) push_leaf(lane, pair);
    repeat (3) push_leaf(lane, kept);
    wait_scripts();
    wait_cycles(100);

    if (commit_beat_log.size() != held_leaves.size()) begin
      fail($sformatf("%s: %0d commit beats seen, expected %0d", where, commit_beat_log.size(), held_leaves.size()));
      return;
    end
    latency = '{-1, -1};
    check_held_lines(where, lane, single, line_start, lane_start, epoch_base, segment, latency[0]);
    check_held_lines(where, lane, neighbour, line_start, lane_start, epoch_base, segment, latency[0]);
    check_held_lines(where, lane, pair, line_start, lane_start, epoch_base, segment, latency[0]);
    check_held_lines(where, lane, triple, line_start, lane_start, epoch_base, segment, latency[0]);
    check_held_lines(where, lane, kept, line_start, lane_start, epoch_base, segment, latency[0]);
    check_held_lines(where, other, single, line_start, other_start, epoch_base, segment, latency[1]);

    // tuples for the new leaves, from which the scoreboard rebuilds the round's commits
    repeat (2) begin
      populate(single);
      populate(pair);
      populate(triple);
      populate(kept);
    end
  endtask

  // model update ahead of a scripted crossing, so that the tuples behind its commit beat take keys of
  // the new map
  function automatic void commit_ahead(int leaf);
    int seed;
    int level;
    model.commit(leaf, seed, level);
    board.expect_split(board.era, leaf, model.epoch, model.epoch, seed, level);
    held_leaves.push_back(leaf);
  endfunction

  task automatic held_commit(string where, int lane, longint crossing);
    longint beat;
    wait_scripts();
    wait_epoch(model.epoch, 4000);
    if (commit_beat_log.size() != held_leaves.size()) return;
    beat = commit_beat_log[commit_beat_log.size() - 1];
    if (beat - board.tuples[lane][crossing].accept_cycle != COMMIT_DISTANCE) begin
      fail($sformatf("%s: commit %0d of leaf %0d came %0d beats after the crossing tuple in lane %0d, expected %0d",
                     where, model.epoch, held_leaves[held_leaves.size() - 1],
                     beat - board.tuples[lane][crossing].accept_cycle, lane, COMMIT_DISTANCE));
    end
  endtask

  function automatic void script_beat(string where, int lane, int offset, int leaf);
    longint beat;
    if (commit_beat_log.size() == 0) return;
    beat = commit_beat_log[commit_beat_log.size() - 1] + offset;
    if (leaf_taken(lane, beat) != leaf) begin
      fail($sformatf("bench: %s: lane %0d took leaf %0d in beat %0d, %0d behind the commit beat, expected leaf %0d",
                     where, lane, leaf_taken(lane, beat), beat, offset, leaf));
    end
  endfunction

  function automatic expected_line_t staged_line(logic [63:0] staged [$], int epoch, longint beat, int cause);
    expected_line_t line;
    line.keys = '0;
    foreach (staged[i]) line.keys[i] = staged[i];
    line.count = staged.size();
    line.epoch = epoch;
    line.beat = beat;
    line.cause = cause;
    return line;
  endfunction

  // Lines that the rules give one lane and leaf of a round, from the lane's tuples since first_serial,
  // the round's commits and the flush that ends segment. A line holds staged tuples oldest first. A
  // commit of the leaf sends three staged tuples and holds one or two, which the leaf's next tuple
  // sends before it is staged. A flush step sends whatever is staged, held or not.
  function automatic void expected_lines(int lane, int leaf, longint first_serial, int epoch_base, int segment);
    logic [63:0] staged [$];
    tuple_record_t tuple;
    bit started;
    bit held;
    bit flushed;
    bit after_all;
    int staged_epoch;
    int marks;
    held_expected.delete();
    started = 0;
    held = 0;
    flushed = 0;
    staged_epoch = 0;
    marks = 0;
    for (longint serial = first_serial; serial <= board.tuples[lane].size(); serial++) begin
      after_all = serial == board.tuples[lane].size();
      if (!after_all) tuple = board.tuples[lane][serial];

      // commits ahead of the tuple, then the flush
      while (marks < held_leaves.size()
             && (after_all || tuple.segment > segment || commit_beat_log[marks] < tuple.accept_cycle)) begin
        if (held_leaves[marks] == leaf) begin
          started = 1;
          if (!held && staged.size() == 3) begin
            held_expected.push_back(staged_line(staged, staged_epoch, commit_beat_log[marks], SENT_BY_COMMIT));
            staged.delete();
          end else if (staged.size() > 0) begin
            held = 1;
          end
        end
        marks++;
      end
      if ((after_all || tuple.segment > segment) && !flushed) begin
        if (staged.size() > 0) held_expected.push_back(staged_line(staged, staged_epoch, -1, SENT_BY_FLUSH));
        staged.delete();
        held = 0;
        started = 0;
        flushed = 1;
      end
      if (after_all) break;
      if (!scripted_leaf.exists(tuple.key) || scripted_leaf[tuple.key] != leaf) continue;

      if (held) begin
        held_expected.push_back(staged_line(staged, staged_epoch, tuple.accept_cycle, SENT_BY_RELEASE));
        staged.delete();
        held = 0;
      end
      staged.push_back(tuple.key);
      staged_epoch = epoch_base + marks;
      if (staged.size() == (started ? 4 : 1 + leaf % 4)) begin
        held_expected.push_back(staged_line(staged, staged_epoch, tuple.accept_cycle, SENT_BY_TUPLE));
        staged.delete();
        started = 1;
      end
    end
  endfunction

  function automatic string sent_by(int cause);
    case (cause)
      SENT_BY_TUPLE: return "closed by a tuple";
      SENT_BY_RELEASE: return "held, sent by the next tuple";
      SENT_BY_COMMIT: return "sent by the commit";
      default: return "sent by a flush step";
    endcase
  endfunction

  // The lines of a lane and leaf against expected_lines. A line sent in a beat must leave as many
  // cycles after that beat as the lane's first line closed by a tuple did, since the port is idle.
  task automatic check_held_lines(string where, int lane, int leaf, int line_start, longint first_serial,
                                  int epoch_base, int segment, inout int latency);
    expected_line_t expected [$];
    int actual [$];
    line_record_t record;
    int delay;
    string stream;
    stream = $sformatf("%s, lane %0d leaf %0d", where, lane, leaf);
    expected_lines(lane, leaf, first_serial, epoch_base, segment);
    expected = held_expected;
    for (int i = line_start; i < board.lines.size(); i++) begin
      if (board.lines[i].era == board.era && board.lines[i].lane == lane && board.lines[i].leaf == leaf) actual.push_back(i);
    end
    for (int n = 0; n < expected.size() && n < actual.size(); n++) begin
      record = board.lines[actual[n]];
      if (record.count != expected[n].count || record.epoch != expected[n].epoch) begin
        fail($sformatf("%s: line %0d holds %0d tuples with epoch %0d, expected %0d with epoch %0d (%s)",
                       stream, n, record.count, record.epoch, expected[n].count, expected[n].epoch,
                       sent_by(expected[n].cause)));
        return;
      end
      for (int slot = 0; slot < record.count; slot++) begin
        if (record.keys[slot] !== expected[n].keys[slot]) begin
          fail($sformatf("%s: line %0d (%s) holds key %h in position %0d, expected %h", stream, n,
                         sent_by(expected[n].cause), record.keys[slot], slot, expected[n].keys[slot]));
          break;
        end
      end
      if (expected[n].cause == SENT_BY_FLUSH && record.cycle <= held_flush_cycle) begin
        fail($sformatf("%s: line %0d (%s) left in cycle %0d, before the flush began in cycle %0d", stream, n,
                       sent_by(expected[n].cause), record.cycle, held_flush_cycle));
      end
      if (expected[n].beat < 0) continue;
      delay = int'(record.cycle - expected[n].beat);
      if (latency < 0 && expected[n].cause == SENT_BY_TUPLE) latency = delay;
      if (latency >= 0 && delay != latency) begin
        fail($sformatf("%s: line %0d (%s) left %0d cycles after its beat %0d, lines closed by a tuple %0d",
                       stream, n, sent_by(expected[n].cause), delay, expected[n].beat, latency));
      end
    end
    if (actual.size() != expected.size()) begin
      fail($sformatf("%s: %0d lines, expected %0d", stream, actual.size(), expected.size()));
    end else begin
      note($sformatf("%s: %0d lines as expected, %0d cycles from beat to port", stream, actual.size(),
                     latency));
    end
  endtask

  task automatic test_pool();
    logic [31:0] data;
    int epoch;
    longint start;
    watchdog_cycles = 60000;
    set_threshold(1);
    bring_up(1);
    key_mode = KEYS_RANDOM;
    valid_pct = 100;
    start = cycle;
    forever begin
      wait_cycles(200);
      reg_read(REG_NEXT_LEAF, data);
      if (data == 512) break;
      if (cycle - start > 40000) begin
        fail($sformatf("pool: NEXT_LEAF still %0d after %0d cycles", data, cycle - start));
        break;
      end
    end
    note($sformatf("pool: leaf pool empty after %0d cycles", cycle - start));
    read_status(data);
    if (!data[STATUS_POOL_EMPTY]) fail("pool: POOL_EMPTY clear with NEXT_LEAF at 512");
    read_epoch(epoch);
    if (epoch != POOL_LEAVES) fail($sformatf("pool: EPOCH %0d with the pool empty", epoch));
    wait_cycles(1500);
    read_epoch(epoch);
    if (epoch != POOL_LEAVES) fail($sformatf("pool: EPOCH moved to %0d after the pool emptied", epoch));
    set_threshold(0);
    wait_cycles(300);
    drain("pool");

    core_reset(8);
    pool_in_order();
  endtask

  // The pool again after a core reset, every split in a known order. Commit 133 splits leaf 4 into
  // leaf 260, the other leaf at word 2, and the last commit empties the pool in mid-traffic.
  task automatic pool_in_order();
    int leaves [$];
    int seed;
    int level;
    int epoch;
    longint beat;
    bit after_one;
    bit after_two;
    bit around;
    logic [31:0] data;
    bring_up(1);
    board.open_epoch_window(0, 0);
    commit_beat_log.delete();

    // level 0 of every partition, then level 1 of leaves 0 to 3
    for (int leaf = 0; leaf < PARTITIONS; leaf++) leaves.push_back(leaf);
    for (int leaf = 0; leaf < 4; leaf++) leaves.push_back(leaf);
    split_in_order(leaves);
    if (model.epoch != 132) fail($sformatf("bench: %0d commits ahead of leaf 4, expected 132", model.epoch));

    // commit of leaf 4 with tuples of leaf 5 right behind it, at every phase across the lanes
    // Lanes 1 to 7 start with a bubble, which sets the phases of their patterns against the commit
    // beat 21 beats after lane 0's crossing tuple.
    set_threshold(32);
    key_mode = KEYS_SCRIPT;
    repeat (32) push_leaf(0, 4);
    repeat (30) push_leaf(0, 5);
    for (int lane = 1; lane < LANES; lane++) push_bubble(lane);
    repeat (7) push_leaf(1, 4);
    repeat (7) push_leaf(2, 4);
    for (int i = 0; i < 30; i++) begin
      push_leaf(1, 5);
      push_bubble(1);
      push_bubble(2);
      push_leaf(2, 5);
      push_leaf(3, 4);
      push_leaf(3, 5);
      if (LANES > 7) begin
        push_leaf(7, 4);
        push_bubble(7);
      end
    end
    for (int i = 0; i < 22; i++) begin
      push_leaf(4, 4);
      push_bubble(4);
      push_leaf(4, 5);
      if (LANES > 6) begin
        push_leaf(6, 5);
        push_bubble(6);
        push_bubble(6);
      end
    end
    if (LANES > 5) begin
      for (int i = 0; i < 15; i++) begin
        push_leaf(5, 4);
        push_leaf(5, 4);
        push_leaf(5, 5);
        push_leaf(5, 5);
      end
    end
    if (LANES < 8) note($sformatf("pool: the phases of lanes %0d to 7 around commit 133 are left out", LANES));
    wait_scripts();
    wait_epoch(133, 4000);
    model.commit(4, seed, level);
    board.expect_split(board.era, 4, 133, 133, seed, 1);
    if (entry_leaf(model.entries[4], 1) != 260) fail("bench: commit 133 did not give leaf 260 to partition 4");
    beat = commit_beat_log.size() > 0 ? commit_beat_log[commit_beat_log.size() - 1] : 0;
    after_one = 0;
    after_two = 0;
    around = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (leaf_taken(lane, beat + 1) == 5) after_one = 1;
      if (leaf_taken(lane, beat + 1) == -1 && leaf_taken(lane, beat + 2) == 5) after_two = 1;
      if (leaf_taken(lane, beat - 1) == 4 && leaf_taken(lane, beat + 1) == 5) around = 1;
    end
    if (!after_one || !after_two || !around) begin
      fail($sformatf("bench: commit beat %0d of leaf 4 not followed by leaf 5 at every distance (%b%b%b)",
                     beat, after_one, after_two, around));
    end
    note($sformatf("pool: commit 133 of leaf 4 in beat %0d, leaf 5 one beat behind %b, two beats behind %b",
                   beat, after_one, after_two));

    // leaves 4 and 260 alternating, both at level 2, with leaf 5 and 132 beside them
    for (int i = 0; i < 24; i++) begin
      push_leaf(0, 4);
      push_leaf(0, 260);
      push_leaf(2, 260);
      push_leaf(2, 4);
      fold_leaf(7, 5);
      fold_leaf(7, 260);
    end
    for (int i = 0; i < 16; i++) begin
      push_leaf(1, 4);
      push_bubble(1);
      push_leaf(1, 260);
      push_leaf(4, 4);
      push_leaf(4, 260);
      push_leaf(4, 132);
      fold_leaf(5, 260);
      fold_bubble(5);
      fold_leaf(5, 4);
    end
    for (int i = 0; i < 12; i++) begin
      push_leaf(3, 4);
      push_leaf(3, 4);
      push_leaf(3, 260);
      push_leaf(3, 260);
    end
    for (int i = 0; i < 48; i++) fold_leaf(6, model.random64() % 2 == 0 ? 4 : 260);
    wait_scripts();

    // Lanes 0 to 2 already hold 30 tuples of leaf 5, so the folded script would split it.
    if (LANES < 8) set_threshold(16'hFFFF);
    run_folded("pool: leaves 4 and 260");
    wait_cycles(40);
    read_epoch(epoch);
    if (epoch != 133) fail($sformatf("pool: EPOCH %0d after traffic to leaves 4 and 260, expected 133", epoch));
    board.close_epoch_window();

    // the flush sweeps leaves 4, 5 and 260 with tuples staged in each
    start_flush(1);
    wait_flush_done("pool: leaves 4, 5 and 260");

    // the rest of the pool in order
    set_threshold(1);
    board.open_epoch_window(133, 0);
    commit_beat_log.delete();
    leaves.delete();
    for (int leaf = 5; leaf < PARTITIONS; leaf++) leaves.push_back(leaf);
    for (int leaf = 128; leaf < 255; leaf++) leaves.push_back(leaf);
    split_in_order(leaves);

    // The last split while every lane sends its leaf: the lanes hold reports of it while the
    // engine has already taken the last free leaf, and traffic goes on behind the commit.
    key_mode = KEYS_SCRIPT;
    for (int lane = 0; lane < LANES; lane++) begin
      repeat (lane) push_bubble(lane);
      repeat (24) push_leaf(lane, 255);
    end
    wait_scripts();
    wait_epoch(POOL_LEAVES, 4000);
    model.commit(255, seed, level);
    board.expect_split(board.era, 255, POOL_LEAVES, POOL_LEAVES, seed, 1);
    reg_read(REG_NEXT_LEAF, data);
    if (data !== 32'd512) fail($sformatf("pool: NEXT_LEAF %0d after the last commit", data));
    read_status(data);
    if (!data[STATUS_POOL_EMPTY]) fail("pool: POOL_EMPTY clear after the last commit");

    // traffic to every partition once the pool is empty, 32 tuples or a few more each
    wait_cycles(200);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        repeat ((32 + LANES - 1) / LANES) push_key(lane, model.key_in_partition(partition));
      end
    end
    wait_scripts();
    wait_cycles(300);
    read_epoch(epoch);
    if (epoch != POOL_LEAVES) fail($sformatf("pool: EPOCH %0d after traffic with the pool empty", epoch));
    board.close_epoch_window();
    drain("pool: in order");

    // leaf 511 takes the flush's last step
    last_step_line(0);
    if (LANES > 1) last_step_line(LANES - 1);
  endtask

  // One tuple of leaf 511 in one lane alone, with every queue empty. The line of the last flush step
  // is then the only one, and it is still in that lane's staging registers when the other lanes have
  // gone idle, so FLUSH_DONE and in_ready must wait for that lane's line.
  task automatic last_step_line(int lane);
    string where;
    where = $sformatf("pool: one tuple of leaf %0d in lane %0d", LEAVES - 1, lane);
    key_mode = KEYS_SCRIPT;
    push_leaf(lane, LEAVES - 1);
    wait_scripts();
    wait_cycles(100);
    start_flush(1);
    wait_flush_done(where);
    board.check_drained(where, 0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    int write_id;
    int read_id;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h080, 12'h084, 12'h100,
                                   12'h7FC, 12'hFFC};
    hash_config_t chosen;
    watchdog_cycles = 60000;

    // reset values
    reg_expect(REG_ID);
    reg_expect(REG_CTRL);
    reg_expect(REG_THRESHOLD);
    for (int address = REG_BASE_LO; address <= REG_BASE_HI; address += 4) reg_expect(12'(address));
    for (int address = REG_SEED_LO; address <= 12'h07C; address += 4) reg_expect(12'(address));
    read_epoch(data);
    if (data != 0) fail($sformatf("EPOCH %0d after reset", data));
    reg_read(REG_NEXT_LEAF, data);
    if (data != 128) fail($sformatf("NEXT_LEAF %0d after reset", data));
    wait_cycles(200);
    read_status(data);
    if (data !== 32'h0) fail($sformatf("STATUS %h after reset and init, expected 0", data));

    // unmapped offsets and read-only registers
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_EPOCH, 32'h0000_01FF);
    reg_write(REG_NEXT_LEAF, 32'h0000_0155);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID);
    read_epoch(data);
    if (data != 0) fail("EPOCH changed by a write");
    reg_read(REG_NEXT_LEAF, data);
    if (data != 128) fail("NEXT_LEAF changed by a write");
    reg_expect(REG_CTRL);
    reg_expect(REG_THRESHOLD);

    // byte strobes
    reg_write(REG_THRESHOLD, 32'h0000_1234);
    reg_expect(REG_THRESHOLD);
    reg_write(REG_THRESHOLD, 32'hFFFF_AB99, 4'b0010);
    reg_expect(REG_THRESHOLD);
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF, 4'b1100);
    reg_expect(REG_THRESHOLD);
    reg_write(REG_THRESHOLD, 32'h0000_0000, 4'b0000);
    reg_expect(REG_THRESHOLD);
    reg_write(REG_BASE_LO, 32'h1234_5678, 4'b0101);
    reg_expect(REG_BASE_LO);
    reg_write(REG_SEED_LO + 12'h01C, 32'hAABB_CCDD, 4'b1001);
    reg_expect(REG_SEED_LO + 12'h01C);
    reg_write(REG_CTRL, 32'h0000_0001, 4'b0000);
    reg_expect(REG_CTRL);
    read_status(data);
    if (data[STATUS_HASH_LOCKED]) fail("HASH_LOCKED set by a CTRL write without byte 0");

    // a new hash before the first enable, with even values to see bit 0 forced
    chosen.base = {model.random64() | 64'd1} ^ 64'd1;
    for (int s = 0; s < 8; s++) chosen.seeds[s] = model.random64() & ~64'd1;
    reg_write(REG_BASE_LO, chosen.base[31:0]);
    reg_write(REG_BASE_HI, chosen.base[63:32]);
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_SEED_LO + 12'(8 * s), chosen.seeds[s][31:0]);
      reg_write(REG_SEED_LO + 12'(8 * s + 4), chosen.seeds[s][63:32]);
    end
    for (int address = REG_BASE_LO; address <= REG_BASE_HI; address += 4) reg_expect(12'(address));
    for (int address = REG_SEED_LO; address <= 12'h07C; address += 4) reg_expect(12'(address));

    // the first enable locks the hash
    set_threshold(10);
    set_enable(1);
    read_status(data);
    if (!data[STATUS_HASH_LOCKED]) fail("HASH_LOCKED clear after ENABLE");
    reg_write(REG_BASE_LO, 32'h0000_0003);
    reg_write(REG_SEED_LO + 12'h014, 32'hDEAD_BEEF);
    for (int address = REG_BASE_LO; address <= REG_BASE_HI; address += 4) reg_expect(12'(address));
    reg_expect(REG_SEED_LO + 12'h014);
    wait_ingress_ready(1000);
    read_status(data);
    if (!data[STATUS_INGRESS_READY]) fail("INGRESS_READY clear while in_ready is high");

    // traffic under the new hash, with splits to use the seeds
    key_mode = KEYS_RANDOM;
    valid_pct = 100;
    wait_cycles(1500);
    set_enable(0);
    read_status(data);
    if (!data[STATUS_HASH_LOCKED]) fail("HASH_LOCKED cleared by disabling ingress");
    reg_write(REG_BASE_HI, 32'h1111_1111);
    reg_write(REG_SEED_LO, 32'h2222_2223);
    reg_expect(REG_BASE_HI);
    reg_expect(REG_SEED_LO);
    set_enable(1);
    wait_cycles(800);

    // a read and a write of one register in one cycle: the read returns the old value
    for (int round = 0; round < 6; round++) begin
      logic [31:0] old_value;
      logic [31:0] value;
      old_value = model.mirror_value(REG_THRESHOLD);
      value = 32'(20 + round);
      write_id = u_axil.post_write(REG_THRESHOLD, value, 4'hF, round % 3, (round + 1) % 3);
      read_id = u_axil.post_read(REG_THRESHOLD, round % 2);
      u_axil.wait_done(write_id);
      u_axil.wait_done(read_id);
      if (u_axil.result_resp[write_id] !== RESP_OKAY) fail("THRESHOLD write refused");
      model.apply_write(REG_THRESHOLD, value, 4'hF);
      if (u_axil.accept_tick[read_id] <= u_axil.accept_tick[write_id]) begin
        if (u_axil.result_data[read_id] !== old_value) begin
          fail($sformatf("read with a write of THRESHOLD returned %h, expected the old %h",
                         u_axil.result_data[read_id], old_value));
        end
      end else if (u_axil.accept_tick[read_id] > u_axil.response_tick[write_id]) begin
        if (u_axil.result_data[read_id] !== value) fail("read after a write's response returned the old value");
      end else if (u_axil.result_data[read_id] !== old_value && u_axil.result_data[read_id] !== value) begin
        fail($sformatf("THRESHOLD read %h, neither old nor new", u_axil.result_data[read_id]));
      end
    end

    // back-pressure on the responses
    u_axil.response_ready_pct = 30;
    for (int i = 0; i < 12; i++) begin
      reg_expect(REG_ID);
      reg_write(REG_THRESHOLD, 32'(12 + i));
      reg_read(12'h0F0, data);
    end
    u_axil.response_ready_pct = 100;
    drain("registers: first hash");

    // FLUSH reads 0 and FLUSH_DONE clears at the next flush
    reg_expect(REG_CTRL);
    read_status(data);
    if (!data[STATUS_FLUSH_DONE]) fail("FLUSH_DONE clear after a flush");

    // a core reset unlocks the hash and restores every register
    core_reset(8);
    read_status(data);
    if (data !== 32'h2) fail($sformatf("STATUS %h right after a core reset, expected INIT_BUSY alone", data));
    wait_cycles(200);
    read_status(data);
    if (data !== 32'h0) fail($sformatf("STATUS %h after a core reset, expected 0", data));
    for (int address = REG_BASE_LO; address <= REG_BASE_HI; address += 4) reg_expect(12'(address));
    for (int address = REG_SEED_LO; address <= 12'h07C; address += 4) reg_expect(12'(address));
    reg_expect(REG_THRESHOLD);
    reg_expect(REG_CTRL);
    chosen.base = model.random64() | 64'd1;
    reg_write(REG_BASE_HI, chosen.base[63:32]);
    reg_write(REG_SEED_LO + 12'h034, 32'h0BAD_F00D);
    reg_write(REG_SEED_LO + 12'h018, 32'h7777_7776, 4'b0011);
    bring_up(8);
    reg_write(REG_SEED_LO + 12'h018, 32'h0);
    key_mode = KEYS_RANDOM;
    wait_cycles(1500);
    drain("registers: second hash");
  endtask

  // core resets in mid-traffic, at every offset from an AXI4-Lite transfer
  task automatic test_reset_core();
    int id;
    logic [31:0] data;
    watchdog_cycles = 80000;
    bring_up(24);
    key_mode = KEYS_RANDOM;
    valid_pct = 100;
    ready_pct[0] = 80;
    ready_pct[1] = 100;
    wait_cycles(600);

    // alone in mid-traffic with reads in flight, at the minimum length and longer
    for (int round = 0; round < 4; round++) begin
      id = u_axil.post_read(REG_EPOCH);
      fork
        u_axil.wait_done(id);
        core_reset(round == 3 ? 20 : 8, round % 2 == 0 ? 0.15 : 0.65);
      join
      if (u_axil.abandoned.exists(id)) fail("core reset: the open read got no response");
      bring_up(24);
      reg_expect(REG_THRESHOLD);
      wait_cycles(400);
    end

    // one write crossing into the core, reset at every clk offset after its acceptance
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      id = u_axil.post_write(REG_THRESHOLD, 32'(100 + offset), 4'hF);
      while (!u_axil.accept_tick.exists(id) && !u_axil.done.exists(id)) @(posedge clk);
      wait_cycles(offset);
      core_reset(8, 0.15);
      u_axil.wait_done(id);
      if (u_axil.abandoned.exists(id)) fail($sformatf("core reset %0d cycles after a write: no B response", offset));
      reg_read(REG_THRESHOLD, value);
      if (value !== 32'(100 + offset) && value !== 32'(THRESHOLD_RESET)) begin
        fail($sformatf("THRESHOLD %h after a core reset %0d cycles behind its write", value, offset));
      end
      model.threshold = value[15:0];
      bring_up(24);
      wait_cycles(250);
    end

    // a write held behind an untaken response must take effect on the reset register file
    for (int offset = 0; offset < 4; offset++) begin
      int first_id;
      u_axil.hold_responses = 12;
      first_id = u_axil.post_write(REG_THRESHOLD, 32'h0000_0300, 4'hF);
      id = u_axil.post_write(REG_THRESHOLD, 32'(32'h0000_0301 + offset), 4'hF);
      wait_cycles(6 + 2 * offset);
      core_reset(8, 0.65);
      u_axil.wait_done(first_id);
      u_axil.wait_done(id);
      if (u_axil.abandoned.exists(first_id) || u_axil.abandoned.exists(id)) fail("core reset: a held write lost its response");
      model.threshold = 16'(16'h0301 + offset);
      reg_expect(REG_THRESHOLD);
      bring_up(24);
      wait_cycles(250);
    end

    // A write waiting only for an untaken B when the reset comes, with the B taken during the reset
    for (int length = 10; length <= 15; length++) write_behind_held_response(length, length % 2 == 0 ? 0.15 : 0.65);

    // a write presented at every clk offset around the assertion, with no response pending
    for (int offset = -6; offset <= 7; offset++) write_at_reset_offset(offset);

    // reads and responses held by the master across the reset
    for (int offset = 0; offset < 8; offset++) begin
      u_axil.hold_responses = 6;
      id = u_axil.post_read(REG_STATUS);
      while (!u_axil.accept_tick.exists(id) && !u_axil.done.exists(id)) @(posedge clk);
      wait_cycles(offset);
      core_reset(8, 0.65);
      u_axil.wait_done(id);
      if (u_axil.abandoned.exists(id)) fail($sformatf("core reset %0d cycles after a read: no R response", offset));
      bring_up(24);
      wait_cycles(250);
    end

    // a write presented through the whole reset: taken after the release it must hold
    for (int offset = 0; offset < 2; offset++) begin
      logic [31:0] value;
      fork
        core_reset(8, 0.15 + 0.5 * offset);
        begin
          wait_cycles(2);
          id = u_axil.post_write(REG_THRESHOLD, 32'h0000_0777, 4'hF);
        end
      join
      u_axil.wait_done(id);
      reg_read(REG_THRESHOLD, value);
      if (u_axil.accept_tick.exists(id) && u_axil.accept_tick[id] > core_rise_axil_tick) begin
        if (value !== 32'h777) fail($sformatf("THRESHOLD %h after a write taken after a core reset, expected 777", value));
      end else if (value !== 32'h777 && value !== 32'(THRESHOLD_RESET)) begin
        fail($sformatf("THRESHOLD %h after a write across a core reset", value));
      end
      model.threshold = value[15:0];
      bring_up(24);
      wait_cycles(250);
    end

    // both resets together in mid-traffic
    for (int round = 0; round < 2; round++) begin
      id = u_axil.post_read(REG_STATUS);
      both_reset(8, round == 0 ? 0.15 : 0.65);
      u_axil.wait_done(id);
      bring_up(24);
      reg_expect(REG_THRESHOLD);
      wait_cycles(400);
    end
    drain("reset_core");
  endtask

  task automatic wait_init_done(string where);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[STATUS_INIT_BUSY]) return;
      if (cycle - start > 2000) begin
        fail($sformatf("%s: INIT_BUSY still set %0d cycles after the reset", where, cycle - start));
        return;
      end
    end
  endtask

  // Both beats of a THRESHOLD write are taken while an unlisted write's B is held, so it waits for
  // that B alone. The B is then taken while rst_n is still low, after the readies have fallen.
  task automatic write_behind_held_response(int length, real phase);
    int first_id;
    int id;
    bit first_in_reset;
    logic [31:0] value;
    string where;
    where = $sformatf("core reset of %0d cycles behind a held B", length);
    u_axil.hold_responses = 1000000;
    first_id = u_axil.post_write(12'h300, 32'h0, 4'hF);
    id = u_axil.post_write(REG_THRESHOLD, 32'h0000_0123, 4'hF);
    while (!u_axil.accept_tick.exists(id) && !u_axil.done.exists(id)) @(posedge clk);
    wait_cycles(3);
    first_in_reset = 0;
    fork
      core_reset(length, phase);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(5);
        u_axil.hold_responses = 0;
        u_axil.wait_done(first_id);
        first_in_reset = rst_n === 1'b0;
      end
    join
    u_axil.wait_done(id);
    if (!first_in_reset) fail($sformatf("%s: bench took the held B after the release", where));
    if (u_axil.abandoned.exists(first_id) || u_axil.abandoned.exists(id)) begin
      fail($sformatf("%s: a write got no B response", where));
    end else begin
      model.check_write(12'h300, 32'h0, 4'hF, u_axil.result_resp[first_id]);
      if (u_axil.result_resp[id] !== RESP_OKAY) fail($sformatf("%s: THRESHOLD write answered %b", where, u_axil.result_resp[id]));
    end
    wait_init_done(where);
    reg_read(REG_THRESHOLD, value);
    if (value !== 32'h0000_0123) fail($sformatf("%s: THRESHOLD reads %h, expected 00000123", where, value));
    model.threshold = value[15:0];
    bring_up(24);
    wait_cycles(150);
  endtask

  // A write whose B is seen by the tick at which the readies fall was carried out ahead of the reset,
  // which then clears it. Any later B belongs to a write that must hold on the reset register file.
  task automatic write_at_reset_offset(int offset);
    int id;
    bit reset_done;
    longint blocked_tick;
    longint response_tick;
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] value;
    string where;
    where = $sformatf("write %0d cycles from a core reset", offset);
    written = 32'(32'h0000_0200 + offset + 6);
    id = 0;
    reset_done = 0;
    blocked_tick = -1;
    response_tick = -1;
    fork
      begin
        if (offset < 0) wait_cycles(-offset);
        core_reset(12, 0.15);
        reset_done = 1;
      end
      begin
        if (offset > 0) wait_cycles(offset);
        id = u_axil.post_write(REG_THRESHOLD, written, 4'hF);
      end
      begin
        while (!reset_done || id == 0 || !u_axil.done.exists(id)) begin
          @(u_axil.tick_event);
          if (rst_n === 1'b0 && s_axil_arready === 1'b0 && blocked_tick < 0) blocked_tick = u_axil.tick;
          if (id != 0 && s_axil_bvalid === 1'b1 && response_tick < 0) response_tick = u_axil.tick;
        end
      end
    join
    if (u_axil.abandoned.exists(id)) begin
      fail($sformatf("%s: no B response", where));
    end else if (u_axil.result_resp[id] !== RESP_OKAY) begin
      fail($sformatf("%s: THRESHOLD write answered %b", where, u_axil.result_resp[id]));
    end
    if (blocked_tick < 0) fail($sformatf("%s: readies never fell", where));
    expected = response_tick >= 0 && response_tick <= blocked_tick ? 32'(THRESHOLD_RESET) : written;
    wait_init_done(where);
    reg_read(REG_THRESHOLD, value);
    note($sformatf("%s: B seen at tick %0d, readies low from tick %0d, THRESHOLD reads %h", where, response_tick,
                   blocked_tick, value));
    if (value !== expected) begin
      fail($sformatf("%s: THRESHOLD reads %h, expected %h (B seen at tick %0d, readies low from tick %0d)",
                     where, value, expected, response_tick, blocked_tick));
    end
    model.threshold = value[15:0];
    bring_up(24);
    wait_cycles(150);
  endtask

  // AXI4-Lite resets alone: the core and the traffic go on
  task automatic test_reset_axil();
    int id;
    logic [31:0] data;
    longint accepted_before;
    watchdog_cycles = 60000;
    bring_up(12);
    key_mode = KEYS_RANDOM;
    valid_pct = 100;
    wait_cycles(500);

    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      value = 32'(200 + offset);
      id = u_axil.post_write(REG_THRESHOLD, value, 4'hF, offset % 2, 0);
      while (!u_axil.accept_tick.exists(id) && !u_axil.done.exists(id)) @(posedge clk);
      wait_cycles(offset);
      accepted_before = accepted_count;
      axil_reset(8, offset % 2 == 0 ? 0.15 : 0.65);
      if (accepted_count - accepted_before < 4) fail("AXI4-Lite reset stopped ingress");

      // the first access after the reset
      reg_read(REG_THRESHOLD, data);
      if (data !== model.mirror_value(REG_THRESHOLD) && data !== value) begin
        fail($sformatf("THRESHOLD %h after an AXI4-Lite reset, expected %h or %h", data, model.mirror_value(REG_THRESHOLD), value));
      end
      model.threshold = data[15:0];
      reg_expect(REG_CTRL);
      wait_cycles(100);
    end

    // reads cut at every offset, with the response held back
    for (int offset = 0; offset < 6; offset++) begin
      u_axil.hold_responses = 4;
      id = u_axil.post_read(REG_EPOCH);
      wait_cycles(offset);
      axil_reset(8, 0.65);
      reg_expect(REG_ID);
      reg_write(REG_THRESHOLD, 32'(40 + offset));
      reg_expect(REG_THRESHOLD);
    end

    // a write whose address went ahead of its data
    id = u_axil.post_write(REG_THRESHOLD, 32'h55, 4'hF, 0, 6);
    wait_cycles(4);
    axil_reset(8, 0.15);
    reg_expect(REG_ID);
    reg_read(REG_THRESHOLD, data);
    model.threshold = data[15:0];
    reg_expect(REG_CTRL);
    read_status(data);
    if (!data[STATUS_HASH_LOCKED]) fail("HASH_LOCKED lost at an AXI4-Lite reset");
    reg_write(REG_BASE_LO, 32'h5);
    wait_cycles(300);
    drain("reset_axil");
  endtask

  // random states that +seed gives a run at its start, 0 for a run without it
  logic [63:0] random_origin;

  function automatic void seed_random(longint seed);
    model.random_state = random_origin ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    u_axil.random_state = model.random_state ^ 64'h1234_5678_9ABC_DEF0;
  endfunction

  // main serial
  initial begin
    longint seed;
    if ($value$plusargs("test=%s", test_name)) ;
    random_origin = model.random_state;
    seed = 0;
    if ($value$plusargs("seed=%d", seed)) ;
    seed_random(seed);
    $display("run %s, %0d lanes, clk period %0.3f ns", test_name, LANES, period_ns);

    // Power-up: both resets stay high for six clk cycles and are then asserted together. The divider
    // is loaded only at an assertion edge of the synchronized core reset, so a reset held low from
    // time zero would leave axil_clk unknown in a four-state start.
    #(6.15 * period_ns);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    board.core_reset_fall();
    #(24 * period_ns);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    board.core_reset_rise();
    core_reset_seen = 1;
    u_axil.period_checks_on = 1;
    wait_cycles(4);
    checks_on = 1;
    u_axil.checks_on = 1;

    ->run_start;
  end

  // one process per run keeps each run's sequence a separate routine
  event run_start;
  bit known_run = 0;

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      known_run = 1;
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "sequential") begin
      known_run = 1;
      test_sequential();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "random") begin
      known_run = 1;
      test_random();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "stall") begin
      known_run = 1;
      test_stall();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "flush") begin
      known_run = 1;
      test_flush();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "neighbour") begin
      known_run = 1;
      test_neighbour();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "commits") begin
      known_run = 1;
      test_commits();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "pool") begin
      known_run = 1;
      test_pool();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "streams") begin
      known_run = 1;
      test_streams();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "balance") begin
      known_run = 1;
      test_balance();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "wait_bound") begin
      known_run = 1;
      wait_bound(0);
      wait_bound(1);
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "registers") begin
      known_run = 1;
      test_registers();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reset_core") begin
      known_run = 1;
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reset_axil") begin
      known_run = 1;
      test_reset_axil();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    #(period_ns);
    if (!known_run) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

endmodule
