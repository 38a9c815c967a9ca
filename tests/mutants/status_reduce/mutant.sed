# rtl/top/rfc_lane_status.sv
s/if (!core_rst_n) begin/if (!1'b1) begin/
