# Sign-off settings that the top shares before and after the partition's ECO

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fbg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbg_top_shift.sdc"]

# Port budgets in shift, with the functional figures
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "laser_*"
modes = ["shift"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 11.8]
output_ns = [0.0, 11.8]

# Port budgets that the limits leave to the implementation
[[timing.port]]
name = "irq"
output_ns = [0.0, 5.3]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan ports are wired and the flops replaced in the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, sampled only by the synchronizer of the clk reset tree"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "outside pin, sampled only by the synchronizer of the axi_clk reset tree"

[[crossing]]
scheme = "static"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "held high by case analysis while the chains shift; the synchronizers pass the pins through in scan mode"

# Outputs and inputs that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is 0 by specification"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
  "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
  "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-addressed and at most 23 bits wide, and every write updates the whole register with wstrb ignored, as the interface specification gives"
