{
  "top": "rfc_top",
  "files": [
    "rtl/common/rfc_pkg.sv",
    "rtl/common/rfc_sync.sv",
    "rtl/common/rfc_clock_gate.sv",
    "rtl/lane/rfc_sram_map.sv",
    "rtl/lane/rfc_sram_leaf.sv",
    "rtl/lane/rfc_sram_stage.sv",
    "rtl/lane/rfc_sram_queue.sv",
    "rtl/lane/rfc_mulshift.sv",
    "rtl/lane/rfc_lane_config.sv",
    "rtl/lane/rfc_lane_ingress.sv",
    "rtl/lane/rfc_map.sv",
    "rtl/lane/rfc_leaf_select.sv",
    "rtl/lane/rfc_leaf_state.sv",
    "rtl/lane/rfc_crossing.sv",
    "rtl/lane/rfc_staging.sv",
    "rtl/lane/rfc_line_queue.sv",
    "rtl/lane/rfc_lane_monitor.sv",
    "rtl/lane/rfc_lane.sv",
    "rtl/top/rfc_clock_reset.sv",
    "rtl/top/rfc_axil_regs.sv",
    "rtl/top/rfc_config_broadcast.sv",
    "rtl/top/rfc_lane_status.sv",
    "rtl/top/rfc_ingress.sv",
    "rtl/top/rfc_split_engine.sv",
    "rtl/top/rfc_flush_control.sv",
    "rtl/top/rfc_egress_merge.sv",
    "rtl/top/rfc_egress_slice.sv",
    "rtl/top/rfc_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.68, "target_ns": 0.68}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rfc_top_tb",
    "files": ["tb/rfc_tb_pkg.sv", "tb/rfc_tb_scoreboard.sv", "tb/rfc_tb_model.sv", "tb/rfc_tb_axil_master.sv", "tb/rfc_top_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=sequential",
      "+test=random +seed=1",
      "+test=stall",
      "+test=flush",
      "+test=neighbour",
      "+test=commits",
      "+test=pool",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc_model.py",
  "macros": [
    {"name": "fakeram7_128x64", "model": "rtl/macros/fakeram7_128x64.sv"},
    {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.sv"},
    {"name": "fakeram_256x128", "model": "rtl/macros/fakeram_256x128.sv"},
    {"name": "fakeram7_64x256", "model": "rtl/macros/fakeram7_64x256.sv"},
    {"name": "rfc_lane"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/rfc_top/level.mk", "sdc": ["constraints/rfc_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
