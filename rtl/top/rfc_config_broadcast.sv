// Configuration broadcast to the lanes
//
// The register file flips config_toggle on every accepted write of the threshold, the base
// multiplier or a seed, and names the register in config_address. We see the flip one core cycle
// later, whatever the phase of axil_clk, and send the whole value to every lane as one bc_ write.
// The empty leaf pool is sent once, in a cycle without a register write. Each lane's copy passes
// three registers on its way, because the far lanes lie 700 um of wire from the source.

module rfc_config_broadcast #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic [LANES-1:0] lane_side_rst_n,
  input  logic config_toggle,
  input  logic [3:0] config_address,
  input  logic [63:0] base,
  input  logic [7:0][63:0] seeds,
  input  logic [15:0] threshold,
  input  logic pool_empty,
  output logic [LANES-1:0] bc_valid,
  output logic [LANES-1:0][3:0] bc_addr,
  output logic [LANES-1:0][63:0] bc_data
);

  import rfc_pkg::*;

  logic seen_toggle;
  logic pool_sent;
  logic config_change;
  logic [63:0] config_value;
  logic source_valid;
  logic [3:0] source_address;
  logic [63:0] source_data;
  logic [LANES-1:0] near_valid;
  logic [LANES-1:0][3:0] near_address;
  logic [LANES-1:0][63:0] near_data;
  logic [LANES-1:0] middle_valid;
  logic [LANES-1:0][3:0] middle_address;
  logic [LANES-1:0][63:0] middle_data;

  // source
  assign config_change = config_toggle != seen_toggle;

  always_comb begin
    if (config_address[3]) begin
      config_value = seeds[config_address[2:0]];
    end else if (config_address == BC_THRESHOLD) begin
      config_value = {48'd0, threshold};
    end else begin
      config_value = base;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seen_toggle <= 1'b0;
      pool_sent <= 1'b0;
      source_valid <= 1'b0;
    end else if (config_change) begin
      seen_toggle <= config_toggle;
      source_valid <= 1'b1;
    end else if (pool_empty && !pool_sent) begin
      pool_sent <= 1'b1;
      source_valid <= 1'b1;
    end else begin
      source_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    source_address <= config_change ? config_address : BC_POOL_EMPTY;
    source_data <= config_change ? config_value : 64'd1;
  end

  // three stages per lane
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!lane_side_rst_n[n]) begin
        near_valid[n] <= 1'b0;
        middle_valid[n] <= 1'b0;
        bc_valid[n] <= 1'b0;
      end else begin
        near_valid[n] <= source_valid;
        middle_valid[n] <= near_valid[n];
        bc_valid[n] <= middle_valid[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    near_address <= {LANES{source_address}};
    near_data <= {LANES{source_data}};
    middle_address <= near_address;
    middle_data <= near_data;
    bc_addr <= middle_address;
    bc_data <= middle_data;
  end

endmodule
