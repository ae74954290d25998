# Fiber partition

FIBER_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(FIBER_CONFIG_DIR)/../..)
IHP_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# Design
export DESIGN_NAME = fbg_fiber
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join('$(PROJECT_ROOT)/' + f for f in json.load(open('$(PROJECT_ROOT)/designs/fbg_fiber.json'))['files']))")
export SDC_FILE = $(PROJECT_ROOT)/constraints/fbg_fiber_func.sdc

# Macros and corners
SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(IHP_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(IHP_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(IHP_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(IHP_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(IHP_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 8

# Floorplan
# The outline is fixed at RTL freeze. The cells take 522,041 um2 after scan
# replacement, and at 52% of the core left after the SRAMs and keep-outs that
# needs a 620 um channel, which the rows round to an outline of
# 1,630 x 1,931.58 um (3,148,475 um2).
export DIE_WIDTH = 1630
export DIE_HEIGHT = 1931.58
export CORE_MARGIN = 5
export SRAM_MASTER = $(SRAM)
export SRAM_EDGE_MARGIN = 0
export SRAM_HALO = 20 5
export SRAM_UPPER_ORIENT = R0
export SRAM_LOWER_ORIENT = MX
export PIN_EDGE = west
export PIN_LAYER = Metal3
export PIN_PITCH_TRACKS = 2
export PIN_ORDER = clk rst_n feed_valid feed_swap feed_sum feed_grating feed_step \
  feed_first feed_sat feed_invalid ctl_start ctl_count ctl_busy ctl_ready \
  cfg_req cfg_we cfg_addr cfg_wdata cfg_rdata res_req res_ack res_data res_last \
  mbist_addr mbist_din mbist_bm mbist_men mbist_wen mbist_ren mbist_en mbist_sel \
  mbist_dout scan_en scan_mode scan_in scan_out
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export UTILIZATION_TARGET = 52

# Scan
export SCAN_FLOP = sg13g2_sdfrbp_1
export SCAN_COLUMN_WIDTH = 50
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export SCAN_AVOID_LAST = *_reset*

# Power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_SRAM_STRAP_WIDTH = 2.2
export PDN_SRAM_STRAP_PITCH = 20
export PDN_TOP_STRAP_WIDTH = 2.2
export PDN_TOP_STRAP_SPACING = 37.8

# Placement
export DETAIL_PLACE_MAX_DISPLACEMENT = 100
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Spare cells
export SPARE_FRACTION = 0.01
export SPARE_MASTERS = sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 \
  sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_a21oi_2 sg13g2_sdfrbp_1

# Clock tree
# Ports held by case analysis get their buffers and repair in this stage
export HELD_PORTS = scan_en mbist_en* mbist_men mbist_wen mbist_ren
export HELD_PORT_BUF = sg13g2_buf_4
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# The kit's fanout limit of 8 binds the tree too. The SRAMs branch off at the
# port, and the register tree is delayed at its root until they lead it by
# SRAM_CLOCK_LEAD (slow, fast) plus the margin.
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SRAM_CLOCK_PINS = A_CLK A_BIST_CLK
export SRAM_CLOCK_BUF = sg13g2_buf_16
export SRAM_CLOCK_DELAY_BUF = sg13g2_buf_4
export SRAM_CLOCK_LEAD = 1.0 0.45
export SRAM_CLOCK_LEAD_MARGIN = 0.1
export SRAM_CLOCK_LEAD_MAX_BUFFERS = 12

# Global route
# Layer adjustments that leave Metal2 free for pin access, as at resize
export ROUTING_LAYER_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_CONGESTION_ITERATIONS = 30
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN = 10
# A diode beside each gate of an input port, for the wire that the top runs
# to the pin (grt.tcl)
export INPUT_DIODES = 1
# On the routed wires, diodes also go on nets within 40% of the ratios. The
# kit's deck counts the SRAMs' own wiring from pin to gate, which the
# router's check leaves out: on fiber-12 (a 20% margin) it still marked SRAM
# BIST address inputs at 200.5 and 214.5 that the router's check read at
# 146.1 and 129.4.
export ANTENNA_STRICT_MARGIN = 40

# Detailed route, only from a global route without overflow and nearly met
export ROUTE_MIN_SETUP_NS = -0.1
export ROUTE_MIN_HOLD_NS = -0.05
export DETAIL_ROUTE_ITERATIONS = 64
export ANTENNA_ROUTE_ROUNDS = 3

# Routed ECO: a buffer in front of macro inputs whose slew at the slow corner
# exceeds this fraction of their Liberty limit (sign-off reads them slower)
# The ECO times each corner at sign-off's RC. Setup is repaired with a margin
# for what is left between the flow's timing and sign-off's.
export ECO_SETUP_MARGIN = 0.15
export MACRO_SLEW_FRACTION = 0.8
export MACRO_SLEW_MASTERS = $(SRAM)
export MACRO_SLEW_BUF = sg13g2_buf_4

# Fill and stream
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_FILES = $(IHP_DIR)/gds/sg13g2_stdcell.gds $(IHP_DIR)/gds/$(SRAM).gds
