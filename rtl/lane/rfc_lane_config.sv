// Lane copies of the broadcast configuration

module rfc_lane_config
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bc_valid,
  input  logic [3:0] bc_addr,
  input  logic [63:0] bc_data,
  output logic [63:0] base,
  output logic [SEEDS-1:0][63:0] seeds,
  output logic [THRESHOLD_W-1:0] threshold_less_one,
  output logic pool_empty
);

  // Multipliers are odd by definition, so bit 0 is not stored.
  logic [63:1] base_q;
  logic [SEEDS-1:0][63:1] seeds_q;
  logic [THRESHOLD_W-1:0] threshold_value;

  // The crossing test compares the count before the increment, so the lane keeps
  // the threshold less one, held at 0 for a threshold of 0.
  assign threshold_value = bc_data[THRESHOLD_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= BASE_RESET[63:1];
      threshold_less_one <= THRESHOLD_RESET - 1'b1;
      pool_empty <= 1'b0;
    end else if (bc_valid) begin
      if (bc_addr == BC_BASE) begin
        base_q <= bc_data[63:1];
      end
      if (bc_addr == BC_THRESHOLD) begin
        threshold_less_one <= (threshold_value == '0) ? '0 : threshold_value - 1'b1;
      end
      if (bc_addr == BC_POOL_EMPTY) begin
        pool_empty <= bc_data[0];
      end
    end
  end

  for (genvar i = 0; i < SEEDS; i++) begin : g_seed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seeds_q[i] <= SEED_RESET[i][63:1];
      end else if (bc_valid && bc_addr == BC_SEED0 + 4'(i)) begin
        seeds_q[i] <= bc_data[63:1];
      end
    end

    assign seeds[i] = {seeds_q[i], 1'b1};
  end

  assign base = {base_q, 1'b1};

endmodule
