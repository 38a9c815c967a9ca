# rtl/top/rfc_lane_status.sv
s/if (!lane_side_rst_n\[n\]) begin/if (!(n == 0 ? 1'b1 : lane_side_rst_n[n])) begin/
