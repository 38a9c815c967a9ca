// Tamworth-RFC top level
//
// The top holds the ingress pipeline, the split engine, the configuration broadcast, the two egress
// merges and the AXI4-Lite registers around LANES copies of the lane. Every lane input is driven by
// a top register and every lane output is captured by one, so all lanes share one port budget.

module rfc_top #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  output logic axil_clk_out,
  input  logic [LANES-1:0] in_valid,
  input  logic [128*LANES-1:0] in_data,
  output logic in_ready,
  output logic eg0_valid,
  output logic [535:0] eg0_data,
  input  logic eg0_ready,
  output logic eg1_valid,
  output logic [535:0] eg1_data,
  input  logic eg1_ready,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Port 0 takes the lower half of the lanes, and the odd lane of an odd count.
  localparam int LANES_LOW = (LANES + 1) / 2;
  localparam int LANES_HIGH = LANES - LANES_LOW;

  // clocks and resets
  logic axil_clk;
  logic core_sync_n;
  logic core_rst_n;
  logic ingress_rst_n;
  logic broadcast_rst_n;
  logic status_rst_n;
  logic engine_rst_n;
  logic flush_rst_n;
  logic egress_low_rst_n;
  logic egress_high_rst_n;
  logic slice_high_rst_n;
  logic slice_low_rst_n;
  logic [LANES-1:0] lane_side_rst_n;
  logic core_rst_axil_n;
  logic core_rst_ready_n;
  logic axil_protocol_rst_n;
  logic [LANES-1:0] lane_rst_n;

  // register file
  logic enable;
  logic [15:0] threshold;
  logic [63:0] base;
  logic [7:0][63:0] seeds;
  logic config_toggle;
  logic [3:0] config_address;
  logic flush_toggle;

  // core control
  logic any_queue_high;
  logic any_busy;
  logic all_idle;
  logic commit_request;
  logic [6:0] commit_part;
  logic [8:0] commit_leaf;
  logic [63:0] commit_entry;
  logic commit_take;
  logic flush_request;
  logic [8:0] flush_leaf;
  logic flush_take;
  logic flush_busy;
  logic flush_done;
  logic [8:0] epoch;
  logic [9:0] next_leaf;
  logic pool_empty;
  logic egress_low_idle;
  logic egress_high_idle;
  logic slice_high_idle;
  logic slice_low_idle;
  logic egress_idle;
  logic merge_low_valid;
  logic [535:0] merge_low_data;
  logic merge_low_ready;
  logic merge_high_valid;
  logic [535:0] merge_high_data;
  logic merge_high_ready;

  // lane ports
  logic [LANES-1:0] lane_in_valid;
  logic [LANES-1:0] lane_in_commit;
  logic [LANES-1:0] lane_in_flush;
  logic [LANES-1:0][127:0] lane_in_data;
  logic [LANES-1:0] lane_bc_valid;
  logic [LANES-1:0][3:0] lane_bc_addr;
  logic [LANES-1:0][63:0] lane_bc_data;
  logic [LANES-1:0] lane_xr_valid;
  logic [LANES-1:0][6:0] lane_xr_part;
  logic [LANES-1:0][8:0] lane_xr_leaf;
  logic [LANES-1:0][1:0] lane_xr_pos;
  logic [LANES-1:0][63:0] lane_xr_entry;
  logic [LANES-1:0] lane_ln_valid;
  logic [LANES-1:0][511:0] lane_ln_data;
  logic [LANES-1:0][19:0] lane_ln_tag;
  logic [LANES-1:0] lane_ln_credit;
  logic [LANES-1:0][5:0] lane_ln_level;
  logic [LANES-1:0] lane_st_queue_high;
  logic [LANES-1:0] lane_st_busy;
  logic [LANES-1:0] lane_st_idle;
  logic [LANES-1:0][1:0] lane_scan_out;

  rfc_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .scan_en(scan_en),
    .axil_clk(axil_clk),
    .axil_clk_out(axil_clk_out),
    .core_sync_n(core_sync_n),
    .core_rst_n(core_rst_n),
    .core_rst_axil_n(core_rst_axil_n),
    .core_rst_ready_n(core_rst_ready_n),
    .axil_protocol_rst_n(axil_protocol_rst_n)
  );

  // core reset copies
  // Every copy loads the synchronized reset as core_rst_n does, so all registers leave reset in the
  // same cycle. One flop cannot reach the whole die in a cycle, so each unit and each lane's port
  // strip has a copy of its own.
  always_ff @(posedge clk) begin
    ingress_rst_n <= core_sync_n;
    broadcast_rst_n <= core_sync_n;
    status_rst_n <= core_sync_n;
    engine_rst_n <= core_sync_n;
    flush_rst_n <= core_sync_n;
    egress_low_rst_n <= core_sync_n;
    egress_high_rst_n <= core_sync_n;
    slice_high_rst_n <= core_sync_n;
    slice_low_rst_n <= core_sync_n;
    lane_side_rst_n <= {LANES{core_sync_n}};
  end

  rfc_axil_regs #(
    .LANES(LANES)
  ) u_axil_regs (
    .axil_clk(axil_clk),
    .axil_protocol_rst_n(axil_protocol_rst_n),
    .core_rst_axil_n(core_rst_axil_n),
    .core_rst_ready_n(core_rst_ready_n),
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
    .enable(enable),
    .threshold(threshold),
    .base(base),
    .seeds(seeds),
    .config_toggle(config_toggle),
    .config_address(config_address),
    .flush_toggle(flush_toggle),
    .init_busy(any_busy),
    .flush_busy(flush_busy),
    .flush_done(flush_done),
    .pool_empty(pool_empty),
    .ingress_ready(in_ready),
    .epoch(epoch),
    .next_leaf(next_leaf)
  );

  rfc_config_broadcast #(
    .LANES(LANES)
  ) u_config_broadcast (
    .clk(clk),
    .core_rst_n(broadcast_rst_n),
    .lane_side_rst_n(lane_side_rst_n),
    .config_toggle(config_toggle),
    .config_address(config_address),
    .base(base),
    .seeds(seeds),
    .threshold(threshold),
    .pool_empty(pool_empty),
    .bc_valid(lane_bc_valid),
    .bc_addr(lane_bc_addr),
    .bc_data(lane_bc_data)
  );

  rfc_lane_status #(
    .LANES(LANES)
  ) u_lane_status (
    .clk(clk),
    .core_rst_n(status_rst_n),
    .lane_side_rst_n(lane_side_rst_n),
    .st_queue_high(lane_st_queue_high),
    .st_busy(lane_st_busy),
    .st_idle(lane_st_idle),
    .any_queue_high(any_queue_high),
    .any_busy(any_busy),
    .all_idle(all_idle)
  );

  rfc_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .core_rst_n(ingress_rst_n),
    .lane_side_rst_n(lane_side_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .enable(enable),
    .any_busy(any_busy),
    .any_queue_high(any_queue_high),
    .flush_busy(flush_busy),
    .commit_request(commit_request),
    .commit_part(commit_part),
    .commit_leaf(commit_leaf),
    .commit_entry(commit_entry),
    .commit_take(commit_take),
    .flush_request(flush_request),
    .flush_leaf(flush_leaf),
    .flush_take(flush_take),
    .lane_valid(lane_in_valid),
    .lane_commit(lane_in_commit),
    .lane_flush(lane_in_flush),
    .lane_data(lane_in_data)
  );

  rfc_split_engine #(
    .LANES(LANES)
  ) u_split_engine (
    .clk(clk),
    .core_rst_n(engine_rst_n),
    .lane_side_rst_n(lane_side_rst_n),
    .xr_valid(lane_xr_valid),
    .xr_part(lane_xr_part),
    .xr_leaf(lane_xr_leaf),
    .xr_pos(lane_xr_pos),
    .xr_entry(lane_xr_entry),
    .commit_take(commit_take),
    .commit_request(commit_request),
    .commit_part(commit_part),
    .commit_leaf(commit_leaf),
    .commit_entry(commit_entry),
    .epoch(epoch),
    .next_leaf(next_leaf),
    .pool_empty(pool_empty)
  );

  // The egress idle flags come from both ends of the die, so they meet in a register of their own.
  // Their extra cycle is safe: a lane is not idle until the merge has popped its last line and
  // returned the credit, and its idle flag then takes five more cycles to reach the flush control.
  always_ff @(posedge clk) begin
    if (!flush_rst_n) begin
      egress_idle <= 1'b0;
    end else begin
      egress_idle <= egress_low_idle && egress_high_idle && slice_low_idle && slice_high_idle;
    end
  end

  rfc_flush_control u_flush_control (
    .clk(clk),
    .core_rst_n(flush_rst_n),
    .flush_toggle(flush_toggle),
    .flush_take(flush_take),
    .commit_take(commit_take),
    .commit_request(commit_request),
    .lanes_idle(all_idle),
    .egress_idle(egress_idle),
    .flush_request(flush_request),
    .flush_leaf(flush_leaf),
    .flush_busy(flush_busy),
    .flush_done(flush_done)
  );

  // egress, the lower lanes on port 0 and the rest on port 1
  rfc_egress_merge #(
    .LANE_BASE(0),
    .LANE_COUNT(LANES_LOW)
  ) u_egress_low (
    .clk(clk),
    .core_rst_n(egress_low_rst_n),
    .lane_side_rst_n(lane_side_rst_n[LANES_LOW-1:0]),
    .scan_en(scan_en),
    .ln_valid(lane_ln_valid[LANES_LOW-1:0]),
    .ln_data(lane_ln_data[LANES_LOW-1:0]),
    .ln_tag(lane_ln_tag[LANES_LOW-1:0]),
    .ln_credit(lane_ln_credit[LANES_LOW-1:0]),
    .ln_level(lane_ln_level[LANES_LOW-1:0]),
    .eg_valid(merge_low_valid),
    .eg_data(merge_low_data),
    .eg_ready(merge_low_ready),
    .idle(egress_low_idle)
  );

  // Port 0's slice keeps eg0_ready out of the merge's pop, which it reached in the same cycle
  // through the grant logic.
  rfc_egress_slice #(
    .WIDTH(536)
  ) u_egress_low_slice (
    .clk(clk),
    .core_rst_n(slice_low_rst_n),
    .scan_en(scan_en),
    .up_valid(merge_low_valid),
    .up_data(merge_low_data),
    .up_ready(merge_low_ready),
    .eg_valid(eg0_valid),
    .eg_data(eg0_data),
    .eg_ready(eg0_ready),
    .idle(slice_low_idle)
  );

  rfc_egress_merge #(
    .LANE_BASE(LANES_LOW),
    .LANE_COUNT(LANES_HIGH)
  ) u_egress_high (
    .clk(clk),
    .core_rst_n(egress_high_rst_n),
    .lane_side_rst_n(lane_side_rst_n[LANES-1:LANES_LOW]),
    .scan_en(scan_en),
    .ln_valid(lane_ln_valid[LANES-1:LANES_LOW]),
    .ln_data(lane_ln_data[LANES-1:LANES_LOW]),
    .ln_tag(lane_ln_tag[LANES-1:LANES_LOW]),
    .ln_credit(lane_ln_credit[LANES-1:LANES_LOW]),
    .ln_level(lane_ln_level[LANES-1:LANES_LOW]),
    .eg_valid(merge_high_valid),
    .eg_data(merge_high_data),
    .eg_ready(merge_high_ready),
    .idle(egress_high_idle)
  );

  // Port 1's merge lies in the spine beside lanes 4 to 7; its lines take a cycle of their own to the
  // pins on the south edge.
  rfc_egress_slice #(
    .WIDTH(536)
  ) u_egress_high_slice (
    .clk(clk),
    .core_rst_n(slice_high_rst_n),
    .scan_en(scan_en),
    .up_valid(merge_high_valid),
    .up_data(merge_high_data),
    .up_ready(merge_high_ready),
    .eg_valid(eg1_valid),
    .eg_data(eg1_data),
    .eg_ready(eg1_ready),
    .idle(slice_high_idle)
  );

  // lanes
  always_ff @(posedge clk) begin
    lane_rst_n <= lane_side_rst_n;
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    rfc_lane u_lane (
      .clk(clk),
      .rst_n(lane_rst_n[n]),
      .in_valid(lane_in_valid[n]),
      .in_commit(lane_in_commit[n]),
      .in_flush(lane_in_flush[n]),
      .in_data(lane_in_data[n]),
      .bc_valid(lane_bc_valid[n]),
      .bc_addr(lane_bc_addr[n]),
      .bc_data(lane_bc_data[n]),
      .xr_valid(lane_xr_valid[n]),
      .xr_part(lane_xr_part[n]),
      .xr_leaf(lane_xr_leaf[n]),
      .xr_pos(lane_xr_pos[n]),
      .xr_entry(lane_xr_entry[n]),
      .ln_valid(lane_ln_valid[n]),
      .ln_data(lane_ln_data[n]),
      .ln_tag(lane_ln_tag[n]),
      .ln_credit(lane_ln_credit[n]),
      .ln_level(lane_ln_level[n]),
      .st_queue_high(lane_st_queue_high[n]),
      .st_busy(lane_st_busy[n]),
      .st_idle(lane_st_idle[n]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*n +: 2]),
      .scan_out(lane_scan_out[n])
    );
  end

  // scan chains pass the lanes here, and the layout adds the top flops
  for (genvar n = 0; n < 8; n++) begin : g_scan
    if (n < LANES) begin : g_present
      assign scan_out[2*n +: 2] = lane_scan_out[n];
    end else begin : g_absent
      assign scan_out[2*n +: 2] = 2'b00;
    end
  end

endmodule
