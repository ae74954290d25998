# Fiber partition limits

kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# Correlate 256 gratings within the fastest sweep of 139,264 cycles
[[goal]]
figure = "bench_grating_cycles"
max = 544

# Outline fixed at RTL freeze: 1,630 x 1,931.58 um, from 52% standard-cell utilization
[[goal]]
figure = "die_area_um2"
max = 3148476
