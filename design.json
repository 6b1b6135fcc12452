{
  "top": "ibadan_cfr",
  "files": [
    "rtl/cfr_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_tie.sv",
    "rtl/cfr_ram_delay.sv",
    "rtl/cfr_ram_coef.sv",
    "rtl/cfr_ram_snap.sv",
    "rtl/cfr_gain_align.sv",
    "rtl/cfr_loop_filter.sv",
    "rtl/cfr_clip_loop.sv",
    "rtl/cfr_coef_loader.sv",
    "rtl/cfr_snapshot.sv",
    "rtl/cfr_bridge.sv",
    "rtl/cfr_apb_regs.sv",
    "rtl/cfr_ctrl_regs.sv",
    "rtl/ibadan_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 1.085, "target_ns": 1.085},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ibadan_cfr_tb",
    "files": ["tb/ibadan_cfr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=bubbles",
      "+test=delays",
      "+test=snapshot",
      "+test=loads",
      "+test=dsp_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=saturate",
      "+test=release",
      "+test=random"
    ],
    "defines": ["CFR_REGFILE_COLLIDE"]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": ["fakeram7_64x28", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
