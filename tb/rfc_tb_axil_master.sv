// AXI4-Lite master timed from the forwarded clock axil_clk_out

module rfc_tb_axil_master
  import rfc_tb_pkg::*;
(
  input  logic axil_clk_out,
  input  logic rst_n,
  input  logic axil_rst_n,
  output logic awvalid,
  input  logic awready,
  output logic [11:0] awaddr,
  output logic wvalid,
  input  logic wready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  input  logic bvalid,
  output logic bready,
  input  logic [1:0] bresp,
  output logic arvalid,
  input  logic arready,
  output logic [11:0] araddr,
  input  logic rvalid,
  output logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    int id;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
  } request_t;

  // results by request id
  bit done [int];
  bit abandoned [int];
  logic [1:0] result_resp [int];
  logic [31:0] result_data [int];
  longint accept_tick [int];
  longint response_tick [int];
  longint busy_since [int];
  longint accept_cycle [int];
  longint response_cycle [int];
  int next_id = 1;
  longint tick = 0;
  int timeout_ticks = 4000;

  // channel state
  request_t write_queue [$];
  request_t read_queue [$];
  request_t write_current;
  request_t read_current;
  bit write_busy = 0;
  bit read_busy = 0;
  bit address_sent = 0;
  bit data_sent = 0;
  int write_wait = 0;
  int read_wait = 0;
  int writes_open [$];
  int reads_open [$];

  // ready pattern for B and R: 100 always ready, else percent of ticks
  int response_ready_pct = 100;
  int hold_responses = 0;
  logic [63:0] random_state = 64'h0DDB1A5E5BAD5EED;

  // samples taken at the previous tick
  logic awready_q = 0, wready_q = 0, arready_q = 0;
  logic bvalid_q = 0, rvalid_q = 0;
  logic [1:0] bresp_q = 0, rresp_q = 0;
  logic [31:0] rdata_q = 0;

  // reset windows, counted in axil_clk_out edges
  int core_low_edges = 0;
  int axil_low_edges = 0;
  int core_after_edges = 99;
  int axil_after_edges = 99;
  bit core_saw_low = 1;
  bit axil_saw_low = 1;
  bit checks_on = 0;
  bit axil_reset_seen = 0;

  // forwarded clock period
  realtime last_rise = 0;
  bit have_rise = 0;
  real shortest_ns = 1.0e9;
  real longest_ns = 0.0;
  bit period_checks_on = 0;

  event tick_event;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  // period of the forwarded clock
  always @(posedge axil_clk_out) begin
    if (have_rise && period_checks_on) begin
      real elapsed;
      elapsed = ($realtime - last_rise);
      if (elapsed < shortest_ns) shortest_ns = elapsed;
      if (elapsed > longest_ns) longest_ns = elapsed;
      if (elapsed < 2.0 * period_ns - 0.002) begin
        fail($sformatf("axil_clk_out period %0.3f ns, shorter than two clk periods", elapsed));
      end
      if (elapsed > 3.0 * period_ns + 0.002) begin
        fail($sformatf("axil_clk_out period %0.3f ns, longer than three clk periods", elapsed));
      end
    end
    last_rise = $realtime;
    have_rise = 1;
  end

  // a forwarded clock that stops is caught from the core clock side
  function automatic void check_running(realtime now);
    if (period_checks_on && have_rise && now - last_rise > 3.0 * period_ns + 0.002) begin
      fail($sformatf("axil_clk_out has not risen for %0.3f ns", now - last_rise));
      last_rise = now;
    end
  endfunction

  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                    int address_delay = 0, int data_delay = 0);
    request_t request;
    request.id = next_id++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int post_read(logic [11:0] address, int address_delay = 0);
    request_t request;
    request.id = next_id++;
    request.address = address;
    request.data = 0;
    request.strobe = 0;
    request.address_delay = address_delay;
    request.data_delay = 0;
    read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_done(int id);
    while (!done.exists(id)) @(tick_event);
  endtask

  // a request left without a response is closed here with an error
  function automatic void check_timeouts();
    foreach (accept_tick[id]) begin
      if (!done.exists(id) && tick - accept_tick[id] > timeout_ticks) begin
        fail($sformatf("AXI4-Lite request %0d got no response in %0d cycles", id, timeout_ticks));
        close(id);
      end
    end
    if (write_busy && tick - busy_since[write_current.id] > timeout_ticks) begin
      fail($sformatf("AXI4-Lite write %0d to %03h not accepted in %0d cycles", write_current.id, write_current.address,
                     timeout_ticks));
      close(write_current.id);
      write_busy = 0;
    end
    if (read_busy && tick - busy_since[read_current.id] > timeout_ticks) begin
      fail($sformatf("AXI4-Lite read %0d of %03h not accepted in %0d cycles", read_current.id, read_current.address,
                     timeout_ticks));
      close(read_current.id);
      read_busy = 0;
    end
  endfunction

  function automatic void close(int id);
    done[id] = 1;
    abandoned[id] = 1;
    result_resp[id] = 2'bxx;
    result_data[id] = 'x;
  endfunction

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp);
    int id;
    id = post_write(address, data, strobe);
    wait_done(id);
    resp = result_resp[id];
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = post_read(address);
    wait_done(id);
    data = result_data[id];
    resp = result_resp[id];
  endtask

  task automatic wait_ticks(int count);
    repeat (count) @(tick_event);
  endtask

  // transfers cut by an AXI4-Lite reset get no response
  function automatic void abandon();
    if (write_busy) begin
      done[write_current.id] = 1;
      abandoned[write_current.id] = 1;
    end
    if (read_busy) begin
      done[read_current.id] = 1;
      abandoned[read_current.id] = 1;
    end
    foreach (writes_open[i]) begin
      done[writes_open[i]] = 1;
      abandoned[writes_open[i]] = 1;
    end
    foreach (reads_open[i]) begin
      done[reads_open[i]] = 1;
      abandoned[reads_open[i]] = 1;
    end
    writes_open.delete();
    reads_open.delete();
    write_busy = 0;
    read_busy = 0;
  endfunction

  function automatic bit random_percent(int percent);
    logic [63:0] value;
    value = random_next(random_state);
    return (value % 100) < percent;
  endfunction

  // one tick per forwarded clock edge, at the outside share of the port budget
  initial begin
    forever begin
      @(posedge axil_clk_out);
      #(1.1 * period_ns);
      tick++;
      step();
      ->tick_event;
    end
  end

  task automatic step();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;

    // handshakes at the edge just passed
    aw_fire = awvalid && awready_q;
    w_fire = wvalid && wready_q;
    ar_fire = arvalid && arready_q;
    b_fire = bvalid_q && bready;
    r_fire = rvalid_q && rready;

    // AXI4-Lite reset of the master side
    if (!axil_rst_n) begin
      if (!axil_reset_seen) abandon();
      axil_reset_seen = 1;
      aw_fire = 0;
      w_fire = 0;
      ar_fire = 0;
      b_fire = 0;
      r_fire = 0;
    end else begin
      axil_reset_seen = 0;
    end

    if (aw_fire) address_sent = 1;
    if (w_fire) data_sent = 1;
    if (write_busy && address_sent && data_sent) begin
      writes_open.push_back(write_current.id);
      accept_tick[write_current.id] = tick;
      accept_cycle[write_current.id] = cycle;
      write_busy = 0;
    end
    if (ar_fire) begin
      reads_open.push_back(read_current.id);
      accept_tick[read_current.id] = tick;
      accept_cycle[read_current.id] = cycle;
      read_busy = 0;
    end
    if (b_fire) begin
      if (writes_open.size() == 0) begin
        if (checks_on) fail("AXI4-Lite B response without an open write");
      end else begin
        int id;
        id = writes_open.pop_front();
        done[id] = 1;
        result_resp[id] = bresp_q;
        response_tick[id] = tick;
        response_cycle[id] = cycle;
      end
    end
    if (r_fire) begin
      if (reads_open.size() == 0) begin
        if (checks_on) fail("AXI4-Lite R response without an open read");
      end else begin
        int id;
        id = reads_open.pop_front();
        done[id] = 1;
        result_resp[id] = rresp_q;
        result_data[id] = rdata_q;
        response_tick[id] = tick;
        response_cycle[id] = cycle;
      end
    end

    // responses hold while not taken
    if (checks_on && axil_rst_n) begin
      if (bvalid_q && !bready && (!bvalid || bresp !== bresp_q)) fail("AXI4-Lite B changed before it was taken");
      if (rvalid_q && !rready && (!rvalid || rresp !== rresp_q || rdata !== rdata_q)) begin
        fail("AXI4-Lite R changed before it was taken");
      end
    end
    if (checks_on && $isunknown({awready, wready, arready, bvalid, rvalid})) begin
      fail($sformatf("AXI4-Lite control output unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                     awready, wready, arready, bvalid, rvalid));
    end
    if (checks_on && bvalid && $isunknown(bresp)) fail("AXI4-Lite BRESP unknown");
    if (checks_on && rvalid && $isunknown({rresp, rdata})) fail("AXI4-Lite RRESP or RDATA unknown");

    reset_checks();
    check_timeouts();

    // sample for the next edge
    awready_q = awready;
    wready_q = wready;
    arready_q = arready;
    bvalid_q = bvalid;
    bresp_q = bresp;
    rvalid_q = rvalid;
    rresp_q = rresp;
    rdata_q = rdata;

    // next write
    if (!axil_rst_n) begin
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
      return;
    end
    if (!write_busy && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      busy_since[write_current.id] = tick;
      write_busy = 1;
      address_sent = 0;
      data_sent = 0;
      write_wait = 0;
    end
    if (write_busy) begin
      awvalid = !address_sent && write_wait >= write_current.address_delay;
      wvalid = !data_sent && write_wait >= write_current.data_delay;
      awaddr = write_current.address;
      wdata = write_current.data;
      wstrb = write_current.strobe;
      write_wait++;
    end else begin
      awvalid = 0;
      wvalid = 0;
    end

    // next read
    if (!read_busy && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      busy_since[read_current.id] = tick;
      read_busy = 1;
      read_wait = 0;
    end
    if (read_busy) begin
      arvalid = read_wait >= read_current.address_delay;
      araddr = read_current.address;
      read_wait++;
    end else begin
      arvalid = 0;
    end

    // response readies
    if (hold_responses > 0) begin
      hold_responses--;
      bready = 0;
      rready = 0;
    end else begin
      bready = response_ready_pct >= 100 || random_percent(response_ready_pct);
      rready = response_ready_pct >= 100 || random_percent(response_ready_pct);
    end
  endtask

  // Readies must be low from the fourth edge of a reset on, and low on at least one edge of every
  // reset pulse, counting a few edges after its release for the synchronizers.
  function automatic void reset_checks();
    bit readies_low;
    readies_low = !awready && !wready && !arready;
    if (!rst_n) begin
      if (core_low_edges == 0) core_saw_low = 0;
      core_low_edges++;
      core_after_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_after_edges < 99) core_after_edges++;
    end
    if (!axil_rst_n) begin
      if (axil_low_edges == 0) axil_saw_low = 0;
      axil_low_edges++;
      axil_after_edges = 0;
    end else begin
      axil_low_edges = 0;
      if (axil_after_edges < 99) axil_after_edges++;
    end
    if (!checks_on) begin
      core_saw_low = 1;
      axil_saw_low = 1;
      return;
    end
    if (readies_low) begin
      if (!rst_n || core_after_edges <= 4) core_saw_low = 1;
      if (!axil_rst_n || axil_after_edges <= 4) axil_saw_low = 1;
    end
    if ((core_low_edges > 4 || axil_low_edges > 4) && !readies_low) begin
      fail($sformatf("AXI4-Lite ready high during a reset: awready %b wready %b arready %b", awready, wready, arready));
    end
    if (rst_n && core_after_edges == 5 && !core_saw_low) begin
      fail("AXI4-Lite readies never went low during a core reset");
      core_saw_low = 1;
    end
    if (axil_rst_n && axil_after_edges == 5 && !axil_saw_low) begin
      fail("AXI4-Lite readies never went low during an AXI4-Lite reset");
      axil_saw_low = 1;
    end
  endfunction

endmodule
