include = "signoff/fbg_top.limits.toml"
design = "designs/fbg_top.json"
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
