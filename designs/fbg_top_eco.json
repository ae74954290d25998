{
  "top": "fbg_top",
  "files": [
    "build/eco/src/rtl/common/sram_2048x64.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/common/sram_256x48.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/rst_sync.sv",
    "build/eco/src/rtl/fiber/feed_in.sv",
    "build/eco/src/rtl/fiber/acc_engine.sv",
    "build/eco/src/rtl/fiber/spectrum_mem.sv",
    "build/eco/src/rtl/fiber/template_store.sv",
    "build/eco/src/rtl/fiber/corr_lanes.sv",
    "build/eco/src/rtl/fiber/peak_search.sv",
    "build/eco/src/rtl/fiber/interp_div.sv",
    "build/eco/src/rtl/fiber/fiber_ctrl.sv",
    "build/eco/src/rtl/fiber/res_out.sv",
    "build/eco/src/rtl/fiber/fbg_fiber.sv",
    "rtl/top/axil_port.sv",
    "rtl/top/csr.sv",
    "rtl/top/adc_front.sv",
    "rtl/top/gate_reader.sv",
    "rtl/top/gate_unit.sv",
    "rtl/top/pulse_seq.sv",
    "rtl/top/result_collect.sv",
    "rtl/top/axis_out.sv",
    "rtl/top/mbist_port.sv",
    "rtl/top/fbg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "axi_clk",
      "period_ns": 23.528,
      "target_ns": 23.528
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbg_top_tb",
    "files": [
      "build/eco/src/tb/fbg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_eco"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +data=top_eco",
      "+test=r2,run_stop +data=top_eco",
      "+test=r3,gate_read +data=top_eco",
      "+test=r5 +seed=5 +data=top_eco",
      "+test=r6,dense +data=top_eco",
      "+test=r7,gate_order +data=top_eco",
      "+test=r8,bist_latency +data=top_eco",
      "+test=r9 +sram_init=random +seed=9 +data=top_eco",
      "+test=mix +data=top_eco",
      "+test=mix +sram_init=random +seed=3 +data=top_eco",
      "+test=limits,write_read,write_queue +data=top_eco",
      "+test=resets +seed=5 +data=top_eco"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acquisition_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "fbg_fiber"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fbg_top/config.mk",
    "sdc": [
      "constraints/fbg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
