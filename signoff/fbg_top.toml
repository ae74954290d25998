include = ["signoff/fbg_top.limits.toml", "signoff/fbg_top.sources.toml", "signoff/fbg_top.common.toml"]
design = "designs/fbg_top.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[files]
synth = "build/fbg_top/synth.v"
odb = "build/fbg_top/final.odb"
gds = "build/fbg_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The partition's routed views, each timing view written in a session of one corner
[[macro]]
name = "fbg_fiber"
lef = "build/fbg_fiber/fbg_fiber.lef"
gds = "build/fbg_fiber/final.gds"
lib = { slow = "build/fbg_fiber/fbg_fiber_slow.lib", typical = "build/fbg_fiber/fbg_fiber_typ.lib", fast = "build/fbg_fiber/fbg_fiber_fast.lib" }
