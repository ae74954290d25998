{
  "top": "fbg_fiber",
  "files": [
    "build/eco/src/rtl/common/sram_2048x64.sv",
    "build/eco/src/rtl/common/clk_gate.sv",
    "build/eco/src/rtl/fiber/feed_in.sv",
    "build/eco/src/rtl/fiber/acc_engine.sv",
    "build/eco/src/rtl/fiber/spectrum_mem.sv",
    "build/eco/src/rtl/fiber/template_store.sv",
    "build/eco/src/rtl/fiber/corr_lanes.sv",
    "build/eco/src/rtl/fiber/peak_search.sv",
    "build/eco/src/rtl/fiber/interp_div.sv",
    "build/eco/src/rtl/fiber/fiber_ctrl.sv",
    "build/eco/src/rtl/fiber/res_out.sv",
    "build/eco/src/rtl/fiber/fbg_fiber.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbg_fiber_tb",
    "files": [
      "build/eco/src/tb/fbg_fiber_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fiber_eco"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +sram_init=random +data=fiber_eco",
      "+test=unopened +seed=1 +sram_init=random +data=fiber_eco",
      "+test=stalls +seed=1 +data=fiber_eco",
      "+test=swap +seed=1 +data=fiber_eco",
      "+test=limits +seed=1 +data=fiber_eco",
      "+test=flags +seed=1 +data=fiber_eco",
      "+test=reset +seed=1 +data=fiber_eco",
      "+test=reset +seed=2 +sram_init=random +data=fiber_eco",
      "+test=control +seed=1 +data=fiber_eco",
      "+test=control +seed=2 +data=fiber_eco",
      "+test=limits +case=edge_first +data=fiber_eco",
      "+test=flags +seed=3 +case=edge_last +data=fiber_eco"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fiber_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fbg_fiber/config.mk",
    "sdc": [
      "constraints/fbg_fiber_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grating_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
