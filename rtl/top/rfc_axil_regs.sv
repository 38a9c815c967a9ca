// AXI4-Lite register file
//
// One write and one read are handled at a time. The address and data channels are taken in any
// order, and a write is carried out in the cycle after both have arrived, when no B response is
// waiting and neither reset is asserted. The register file is reset by the core reset as seen in
// this domain, the channel state by the AXI4-Lite reset, and the readies are low while either is
// asserted.

module rfc_axil_regs #(
  parameter int LANES = 8
) (
  input  logic axil_clk,
  input  logic axil_protocol_rst_n,
  input  logic core_rst_axil_n,
  input  logic core_rst_ready_n,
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
  output logic enable,
  output logic [15:0] threshold,
  output logic [63:0] base,
  output logic [7:0][63:0] seeds,
  output logic config_toggle,
  output logic [3:0] config_address,
  output logic flush_toggle,
  input  logic init_busy,
  input  logic flush_busy,
  input  logic flush_done,
  input  logic pool_empty,
  input  logic ingress_ready,
  input  logic [8:0] epoch,
  input  logic [9:0] next_leaf
);

  import rfc_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h5246, 8'h01, 8'(LANES)};

  logic blocked;
  logic aw_full;
  logic [9:0] aw_word;
  logic w_full;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic ar_full;
  logic [9:0] ar_word;
  logic write_execute;
  logic read_execute;

  logic hash_locked;
  logic [63:1] base_value;
  logic [7:0][63:1] seed_value;

  logic write_ctrl;
  logic write_threshold;
  logic write_base;
  logic write_seed;
  logic write_hash;
  logic write_error;
  logic [63:0] write_old;
  logic [63:0] write_merged;
  logic [31:0] threshold_merged;

  logic read_error;
  logic [31:0] read_value;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  // channels
  assign blocked = !axil_protocol_rst_n || !core_rst_ready_n;
  assign s_axil_awready = !aw_full && !blocked;
  assign s_axil_wready = !w_full && !blocked;
  assign s_axil_arready = !ar_full && !blocked;
  // A write accepted as the core reset arrives waits for its release and takes effect on the
  // reset register file, instead of being lost under the reset with an OKAY response.
  assign write_execute = aw_full && w_full && !s_axil_bvalid && !blocked;
  assign read_execute = ar_full && !s_axil_rvalid && axil_protocol_rst_n;

  always_ff @(posedge axil_clk) begin
    if (!axil_protocol_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_full <= 1'b1;
      end else if (write_execute) begin
        aw_full <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_full <= 1'b1;
      end else if (write_execute) begin
        w_full <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_full <= 1'b1;
      end else if (read_execute) begin
        ar_full <= 1'b0;
      end
      if (write_execute) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (read_execute) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_word <= s_axil_araddr[11:2];
    end
    if (write_execute) begin
      s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
    if (read_execute) begin
      s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      s_axil_rdata <= read_value;
    end
  end

  // write decode
  assign write_ctrl = aw_word == 10'h000;
  assign write_threshold = aw_word == 10'h002;
  assign write_base = aw_word[9:1] == 9'h004;
  assign write_seed = aw_word[9:4] == 6'h01;
  assign write_hash = write_base || write_seed;
  assign write_error = !(write_ctrl || write_threshold || write_hash) || (write_hash && hash_locked);

  always_comb begin
    if (write_seed) begin
      write_old = seeds[aw_word[3:1]];
    end else begin
      write_old = base;
    end
    write_merged = write_old;
    if (aw_word[0]) begin
      write_merged[63:32] = merge_bytes(write_old[63:32], w_data, w_strb);
    end else begin
      write_merged[31:0] = merge_bytes(write_old[31:0], w_data, w_strb);
    end
  end

  assign threshold_merged = merge_bytes({16'd0, threshold}, w_data, w_strb);

  // register file
  always_ff @(posedge axil_clk) begin
    if (!core_rst_axil_n) begin
      enable <= 1'b0;
      hash_locked <= 1'b0;
      threshold <= THRESHOLD_RESET;
      base_value <= BASE_RESET[63:1];
      for (int i = 0; i < SEEDS; i++) begin
        seed_value[i] <= SEED_RESET[i][63:1];
      end
      config_toggle <= 1'b0;
      config_address <= '0;
      flush_toggle <= 1'b0;
    end else if (write_execute && !write_error) begin
      if (write_ctrl && w_strb[0]) begin
        enable <= w_data[0];
        if (w_data[0]) begin
          hash_locked <= 1'b1;
        end
        if (w_data[1]) begin
          flush_toggle <= !flush_toggle;
        end
      end
      if (write_threshold) begin
        threshold <= threshold_merged[15:0];
        config_toggle <= !config_toggle;
        config_address <= BC_THRESHOLD;
      end
      if (write_base) begin
        base_value <= write_merged[63:1];
        config_toggle <= !config_toggle;
        config_address <= BC_BASE;
      end
      if (write_seed) begin
        seed_value[aw_word[3:1]] <= write_merged[63:1];
        config_toggle <= !config_toggle;
        config_address <= BC_SEED0 | {1'b0, aw_word[3:1]};
      end
    end
  end

  // Multipliers are odd, so bit 0 is not stored and reads as 1.
  assign base = {base_value, 1'b1};

  for (genvar i = 0; i < SEEDS; i++) begin : g_seed
    assign seeds[i] = {seed_value[i], 1'b1};
  end

  // read decode
  always_comb begin
    read_error = 1'b0;
    read_value = '0;
    if (ar_word[9:4] == 6'h01) begin
      read_value = ar_word[0] ? seeds[ar_word[3:1]][63:32] : seeds[ar_word[3:1]][31:0];
    end else begin
      case (ar_word)
        10'h000: read_value = {31'd0, enable};
        10'h001: read_value = {26'd0, ingress_ready, pool_empty, flush_done, flush_busy, init_busy, hash_locked};
        10'h002: read_value = {16'd0, threshold};
        10'h003: read_value = {23'd0, epoch};
        10'h004: read_value = {22'd0, next_leaf};
        10'h005: read_value = ID_VALUE;
        10'h008: read_value = base[31:0];
        10'h009: read_value = base[63:32];
        default: read_error = 1'b1;
      endcase
    end
  end

endmodule
