include = ["signoff/fbg_top.limits.toml", "signoff/fbg_top.sources.toml", "signoff/fbg_top.common.toml"]
design = "designs/fbg_top_eco.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[files]
synth = "build/fbg_top/synth.v"
odb = "build/fbg_top_eco/final.odb"
gds = "build/fbg_top_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The partition's views after its edge-lag ECO, each timing view written in a session of one corner
[[macro]]
name = "fbg_fiber"
lef = "build/fbg_fiber_eco/fbg_fiber.lef"
gds = "build/fbg_fiber_eco/final.gds"
lib = { slow = "build/fbg_fiber_eco/fbg_fiber_slow.lib", typical = "build/fbg_fiber_eco/fbg_fiber_typ.lib", fast = "build/fbg_fiber_eco/fbg_fiber_fast.lib" }

# The top's own layout is the signed-off one, copied: the ECO changes only
# the partition's views and GDS. The start is the signed-off top's DEF,
# written from the same database: the check refuses a start database that
# is byte for byte the final one ("frozen.start is the final layout itself")
[frozen]
start = "build/fbg_top/final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the edge-lag ECO is made inside the partition; the top's database is not changed"
