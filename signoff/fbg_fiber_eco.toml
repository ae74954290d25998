include = ["signoff/fbg_fiber.limits.toml", "signoff/fbg_fiber.common.toml"]
design = "designs/fbg_fiber_eco.json"
patience = 3

[files]
synth = "build/fbg_fiber_eco/synth.v"
odb = "build/fbg_fiber_eco/final.odb"
gds = "build/fbg_fiber_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[30]", "res_data[31]"]
reason = "the result word's reserved bit 0 and its fiber field are 0 in the partition by specification; the top fills the fiber field"

# The ECO is made on the signed-off database: its outline, pins and their
# order stay, and no signed-off cell moves
[frozen]
start = "build/fbg_fiber/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement"]
reason = "the edge-lag ECO adds cells in the gaps that filler cells held and routes only their nets"

# Fewer than 2% of the signed-off partition's instances change
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized"
max = 800
