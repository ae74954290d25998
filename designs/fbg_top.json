{
  "top": "fbg_top",
  "files": [
    "rtl/common/sram_2048x64.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/common/sram_256x48.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/fiber/feed_in.sv",
    "rtl/fiber/acc_engine.sv",
    "rtl/fiber/spectrum_mem.sv",
    "rtl/fiber/template_store.sv",
    "rtl/fiber/corr_lanes.sv",
    "rtl/fiber/peak_search.sv",
    "rtl/fiber/interp_div.sv",
    "rtl/fiber/fiber_ctrl.sv",
    "rtl/fiber/res_out.sv",
    "rtl/fiber/fbg_fiber.sv",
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
      "tb/fbg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=r2,run_stop",
      "+test=r3,gate_read",
      "+test=r5 +seed=5",
      "+test=r6,dense",
      "+test=r7,gate_order",
      "+test=r8,bist_latency",
      "+test=r9 +sram_init=random +seed=9",
      "+test=mix",
      "+test=mix +sram_init=random +seed=3",
      "+test=limits,write_read,write_queue",
      "+test=resets +seed=5"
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
