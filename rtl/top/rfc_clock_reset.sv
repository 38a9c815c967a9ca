// AXI4-Lite clock divider and reset synchronizers
//
// axil_clk is clk through a clock gate whose enable flop toggles in every cycle, so it runs at half
// the core rate and the tree builder can balance it with the core tree. Both resets are synchronized
// here, and the core reset is also handed to the axil_clk domain through one flop, which is enough
// because the two clocks come from one source.

module rfc_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic scan_en,
  output logic axil_clk,
  output logic axil_clk_out,
  output logic core_sync_n,
  output logic core_rst_n,
  output logic core_rst_axil_n,
  output logic core_rst_ready_n,
  output logic axil_protocol_rst_n
);

  logic axil_enable;

  // core reset
  rfc_sync u_core_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  // divider
  // The enable is forced closed only in the cycle in which the synchronized reset falls. Holding it
  // through the reset would stop axil_clk or run it at the core rate, so the period may stretch to
  // three core cycles once but never shrink.
  always_ff @(posedge clk) begin
    if (core_rst_n && !core_sync_n) begin
      axil_enable <= 1'b0;
    end else begin
      axil_enable <= !axil_enable;
    end
  end

  rfc_clock_gate u_axil_gate (
    .clk(clk),
    .enable(axil_enable),
    .test_enable(scan_en),
    .gated_clk(axil_clk)
  );

  assign axil_clk_out = axil_clk;

  // axil_clk domain resets
  rfc_sync u_axil_sync (
    .clk(axil_clk),
    .async_in(axil_rst_n),
    .sync_out(axil_protocol_rst_n)
  );

  // A second copy with few loads holds the AXI4-Lite readies low, clear of the register file reset tree.
  always_ff @(posedge axil_clk) begin
    core_rst_axil_n <= core_rst_n;
    core_rst_ready_n <= core_rst_n;
  end

endmodule
