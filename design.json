{
  "top": "aligner",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/tile_store.sv",
    "rtl/grad_unit.sv",
    "rtl/store_ctrl.sv",
    "rtl/row_fetch.sv",
    "rtl/match_lane.sv",
    "rtl/carry_save_tree.sv",
    "rtl/match_array.sv",
    "rtl/match_ctrl.sv",
    "rtl/score_unit.sv",
    "rtl/peak_unit.sv",
    "rtl/axil_regs.sv",
    "rtl/aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "axil_clk", "period_ns": 15.036, "target_ns": 15.036}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "aligner_tb",
    "files": ["tb/aligner_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=core_reset", "+test=axil_reset", "+test=registers", "+test=commit", "+test=peaks", "+test=framing_cam", "+test=framing_ren +seed=2", "+test=framing_pairing"]
  },
  "spec": "doc/plan.rst",
  "model": "model/aligner_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "site_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "A Design of Low Power MAC Operator with Fault Tolerance",
    "A Design of Arithmetic Unit for Supporting Kinds of Decimal with Different Precisions"
  ]}
}
