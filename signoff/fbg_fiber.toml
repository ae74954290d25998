include = ["signoff/fbg_fiber.limits.toml", "signoff/fbg_fiber.common.toml"]
design = "designs/fbg_fiber.json"
patience = 3

[files]
synth = "build/fbg_fiber/synth.v"
odb = "build/fbg_fiber/final.odb"
gds = "build/fbg_fiber/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[1]", "res_data[30]", "res_data[31]"]
reason = "the result word's reserved bits and its fiber field are 0 in the partition by specification; the top fills the fiber field"
