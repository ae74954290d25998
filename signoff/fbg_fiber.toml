include = "signoff/fbg_fiber.limits.toml"
design = "designs/fbg_fiber.json"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
