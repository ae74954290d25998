# Sign-off settings that the partition shares before and after its ECO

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
what = "unread_input"
names = ["scan_mode"]
reason = "declared for the scan interface of both levels; the partition has no reset synchronizer for it to bypass, and its clock gates open on scan_en"
