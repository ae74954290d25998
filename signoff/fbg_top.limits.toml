# Subsystem top limits

kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 23.529
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "laser_*"
modes = ["func"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 11.8]
output_ns = [0.0, 11.8]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
