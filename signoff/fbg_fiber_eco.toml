include = "signoff/fbg_fiber.limits.toml"
design = "designs/fbg_fiber_eco.json"
patience = 3

[files]
synth = "build/fbg_fiber_eco/synth.v"
odb = "build/fbg_fiber_eco/final.odb"
gds = "build/fbg_fiber_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fbg_fiber_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbg_fiber_shift.sdc"]

# Port budgets, one set for all four placed contexts
[[timing.port]]
name = "feed_*"
input_ns = [-0.2, 4.5]

[[timing.port]]
name = "ctl_*"
input_ns = [-0.2, 4.5]
output_ns = [-0.3, 4.5]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.2, 4.5]
output_ns = [-0.3, 4.5]

[[timing.port]]
name = "res_*"
input_ns = [-0.2, 4.5]
output_ns = [-0.3, 4.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.2, 4.5]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 7.0]
output_ns = [-0.3, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports are wired and the flops replaced in the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "released by a clk register of the top's reset tree and timed as a synchronous input, with recovery and removal at every register"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "held high by case analysis while the chains shift"

# Structure
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[30]", "res_data[31]"]
reason = "the result word's reserved bit 0 and its fiber field are 0 in the partition by specification; the top fills the fiber field"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "declared for the scan interface of both levels; the partition has no reset synchronizer for it to bypass, and its clock gates open on scan_en"

# The ECO is made on the signed-off database: its outline, pins and their
# order stay, and no signed-off cell moves. Filler cells under the new cells
# are taken out.
[frozen]
start = "build/fbg_fiber/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement"]
except = ["FILLER_*"]
reason = "the edge-lag ECO adds its cells in the gaps that filler cells held"

# Fewer than 2% of the signed-off partition's instances change
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized"
max = 800
