rtl/common/rfc_pkg.sv
rtl/common/rfc_clock_gate.sv
rtl/common/rfc_sync.sv
rtl/lane/rfc_crossing.sv
rtl/lane/rfc_lane.sv
rtl/lane/rfc_lane_config.sv
rtl/lane/rfc_lane_ingress.sv
rtl/lane/rfc_lane_monitor.sv
rtl/lane/rfc_leaf_select.sv
rtl/lane/rfc_leaf_state.sv
rtl/lane/rfc_line_queue.sv
rtl/lane/rfc_map.sv
rtl/lane/rfc_mulshift.sv
rtl/lane/rfc_sram_leaf.sv
rtl/lane/rfc_sram_map.sv
rtl/lane/rfc_sram_queue.sv
rtl/lane/rfc_sram_stage.sv
rtl/lane/rfc_staging.sv
rtl/macros/ICGx1_ASAP7_75t_R.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_128x64.sv
rtl/top/rfc_axil_regs.sv
rtl/top/rfc_clock_reset.sv
rtl/top/rfc_config_broadcast.sv
rtl/top/rfc_egress_merge.sv
rtl/top/rfc_egress_slice.sv
rtl/top/rfc_flush_control.sv
rtl/top/rfc_ingress.sv
rtl/top/rfc_lane_status.sv
rtl/top/rfc_split_engine.sv
rtl/top/rfc_top.sv
tb/rfc_tb_pkg.sv
tb/rfc_tb_scoreboard.sv
tb/rfc_tb_model.sv
tb/rfc_tb_axil_master.sv
tb/rfc_top_tb.sv
