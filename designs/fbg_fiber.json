{
  "top": "fbg_fiber",
  "files": [
    "rtl/common/sram_2048x64.sv",
    "rtl/common/clk_gate.sv",
    "rtl/fiber/feed_in.sv",
    "rtl/fiber/acc_engine.sv",
    "rtl/fiber/spectrum_mem.sv",
    "rtl/fiber/template_store.sv",
    "rtl/fiber/corr_lanes.sv",
    "rtl/fiber/peak_search.sv",
    "rtl/fiber/interp_div.sv",
    "rtl/fiber/fiber_ctrl.sv",
    "rtl/fiber/res_out.sv",
    "rtl/fiber/fbg_fiber.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 11.764, "target_ns": 11.764}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fbg_fiber_tb",
    "files": ["tb/fbg_fiber_tb.sv"],
    "inc": [],
    "data": ["tests/cases/fiber"],
    "seconds": 20,
    "plusargs": [
      "+test=workload +sram_init=random",
      "+test=unopened +seed=1 +sram_init=random",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=swap +seed=1",
      "+test=limits +seed=1",
      "+test=flags +seed=1",
      "+test=flags +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +sram_init=random",
      "+test=control +seed=1",
      "+test=control +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fiber_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fbg_fiber/config.mk", "sdc": ["constraints/fbg_fiber_func.sdc"]},
  "goal": {"figure": "bench_grating_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
