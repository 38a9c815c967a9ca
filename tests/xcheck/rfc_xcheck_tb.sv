// Four-state check that no control output of rfc_top is unknown once reset has acted (make xcheck)

module rfc_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam real PERIOD_NS = 0.68;
  localparam int RESET_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int LIMIT_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n;
  logic axil_rst_n;
  logic axil_clk_out;
  logic [LANES-1:0] in_valid;
  logic [128*LANES-1:0] in_data;
  logic in_ready;
  logic eg0_valid;
  logic [535:0] eg0_data;
  logic eg0_ready;
  logic eg1_valid;
  logic [535:0] eg1_data;
  logic eg1_ready;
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
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rfc_top #(
    .LANES(LANES)
  ) dut (
    .*
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // control outputs
  localparam int CONTROLS = 9;
  logic [CONTROLS-1:0] control;
  assign control = {in_ready, eg0_valid, eg1_valid, s_axil_awready, s_axil_wready, s_axil_arready,
                    s_axil_bvalid, s_axil_rvalid, axil_clk_out};

  string control_names [CONTROLS] = '{"in_ready", "eg0_valid", "eg1_valid", "s_axil_awready",
                                      "s_axil_wready", "s_axil_arready", "s_axil_bvalid",
                                      "s_axil_rvalid", "axil_clk_out"};

  bit checking = 0;
  int power_up_unknowns = 0;
  int samples = 0;
  int unknowns = 0;
  int cycle = 0;
  int lines = 0;
  int accepted = 0;

  always @(posedge clk) cycle++;

  // Outputs are sampled a quarter period after each edge of clk, so that axil_clk_out is seen in
  // both of its phases.
  always @(clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS - 1 - index])) begin
          unknowns++;
          if (unknowns <= 10) begin
            $error("xcheck: %s is %b in cycle %0d", control_names[index], control[CONTROLS - 1 - index], cycle);
          end
        end
      end
    end else if ($isunknown(control)) begin
      power_up_unknowns++;
    end
  end

  // traffic counters
  always @(posedge clk) begin
    if (checking) begin
      lines += int'(eg0_valid === 1'b1 && eg0_ready === 1'b1) + int'(eg1_valid === 1'b1 && eg1_ready === 1'b1);
      if (in_ready === 1'b1) begin
        accepted += $countones(in_valid);
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // AXI4-Lite accesses, driven a quarter period after the forwarded clock rises
  task automatic axil_step();
    @(posedge axil_clk_out);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    axil_step();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    forever begin
      @(posedge axil_clk_out);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
      #(PERIOD_NS / 4.0);
      if (!s_axil_awvalid && !s_axil_wvalid) break;
      if (++waited > 200) $fatal(1, "xcheck: write to 0x%03h not accepted", address);
    end
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk_out);
      if (++waited > 200) $fatal(1, "xcheck: no write response from 0x%03h", address);
    end while (s_axil_bvalid !== 1'b1);
    #(PERIOD_NS / 4.0);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    axil_step();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do begin
      @(posedge axil_clk_out);
      if (++waited > 200) $fatal(1, "xcheck: read of 0x%03h not accepted", address);
    end while (s_axil_arready !== 1'b1);
    #(PERIOD_NS / 4.0);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk_out);
      if (++waited > 200) $fatal(1, "xcheck: no read data from 0x%03h", address);
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    #(PERIOD_NS / 4.0);
    s_axil_rready = 1'b0;
  endtask

  // Every input is known from time 0; only the design starts unknown. The response readies stay
  // low while no response is awaited, so an unreset valid cannot be cleared by the bench.
  initial begin
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    in_valid = '0;
    in_data = '0;
    eg0_ready = 1'b0;
    eg1_ready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // power-up sequence
  // The clock divider runs free and is loaded only where the synchronized core reset is asserted,
  // so both resets are first held high for a few cycles and then asserted for their minimum length.
  initial begin
    logic [31:0] status;

    wait_cycles(4);
    #(0.15 * PERIOD_NS);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD_NS);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    checking = 1;
    $display("xcheck: resets released at cycle %0d, control outputs checked from here", cycle);

    // ingress on, egress open
    axil_write(12'h000, 32'h1);
    @(posedge clk);
    #(0.4 * PERIOD_NS);
    eg0_ready = 1'b1;
    eg1_ready = 1'b1;
    while (in_ready !== 1'b1) begin
      if (cycle > LIMIT_CYCLES) $fatal(1, "xcheck: in_ready never rose");
      @(posedge clk);
      #(0.4 * PERIOD_NS);
    end
    $display("xcheck: in_ready high at cycle %0d", cycle);

    // full-rate traffic with pseudo-random keys and stalls at the egress
    repeat (TRAFFIC_CYCLES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        in_data[128*lane +: 128] = {$urandom, $urandom, $urandom, $urandom};
      end
      in_valid = '1;
      eg0_ready = ($urandom % 4) != 0;
      eg1_ready = ($urandom % 4) != 0;
      @(posedge clk);
      #(0.4 * PERIOD_NS);
    end
    in_valid = '0;
    eg0_ready = 1'b1;
    eg1_ready = 1'b1;

    axil_read(12'h004, status);
    wait_cycles(50);
    $display("xcheck: STATUS 0x%08h, %0d tuples accepted, %0d lines out", status, accepted, lines);

    // A design that is known before any reset means the run was not four-state.
    $display("xcheck: %0d samples with an unknown control output before the release", power_up_unknowns);
    $display("FIGURE xcheck_samples %0d", samples);
    $display("FIGURE xcheck_unknowns %0d", unknowns);
    if (unknowns == 0 && lines > 0 && power_up_unknowns > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d unknown samples of control outputs, %0d lines out", unknowns, lines);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(LIMIT_CYCLES * PERIOD_NS);
    $fatal(1, "xcheck: watchdog at cycle %0d", cycle);
  end

endmodule
