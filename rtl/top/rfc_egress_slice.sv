// Egress register slice of one port
//
// A full register slice between a port's merge and its pins: the output register drives eg_valid and
// eg_data, and a skid register takes the one line that the merge may send in a cycle in which eg_ready
// is low. The ready towards the merge is the skid register's empty flag, a flop, so neither eg_ready
// nor the output register's state travels back to the merge within the cycle. Port 1's merge lies
// beside its lanes in the spine, 400 um from its pins: the slice gives that distance a cycle of its own.

module rfc_egress_slice #(
  parameter int WIDTH = 536,
  parameter int GATE_GROUPS = 16
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic up_valid,
  input  logic [WIDTH-1:0] up_data,
  output logic up_ready,
  output logic eg_valid,
  output logic [WIDTH-1:0] eg_data,
  input  logic eg_ready,
  output logic idle
);

  logic load_out;
  logic out_enable;
  logic skid_valid;
  logic skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  assign up_ready = !skid_valid;
  assign load_out = !eg_valid || eg_ready;
  assign skid_valid_next = !load_out && (skid_valid || up_valid);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      eg_valid <= load_out ? skid_valid || up_valid : eg_valid;
      skid_valid <= skid_valid_next;
    end
  end

  // Each group of bits has clock gates of its own beside its registers. With one gate for the
  // whole word, the gate sat 320 ps up the tree from its registers, and eg_ready missed its enable.
  assign out_enable = load_out && (skid_valid || up_valid);

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_group
    localparam int LOW = g * WIDTH / GATE_GROUPS;
    localparam int HIGH = (g + 1) * WIDTH / GATE_GROUPS - 1;
    logic out_clk;
    logic skid_clk;

    rfc_clock_gate u_out_gate (
      .clk(clk),
      .enable(out_enable),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      eg_data[HIGH:LOW] <= skid_valid ? skid_data[HIGH:LOW] : up_data[HIGH:LOW];
    end

    // The skid register loads whenever it is empty, which keeps eg_ready out of its gate enable.
    rfc_clock_gate u_skid_gate (
      .clk(clk),
      .enable(!skid_valid),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[HIGH:LOW] <= up_data[HIGH:LOW];
    end
  end

  // empty flag for the flush
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !eg_valid && !skid_valid;
    end
  end

endmodule
