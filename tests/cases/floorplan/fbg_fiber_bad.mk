# Fiber partition settings with the lower SRAM row unmirrored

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
# The height follows from the area after scan replacement at the target
# utilization in the channel until RTL freeze, when DIE_HEIGHT fixes it.
export DIE_WIDTH = 1630
export DIE_HEIGHT ?=
export CORE_MARGIN = 5
export SRAM_MASTER = $(SRAM)
export SRAM_EDGE_MARGIN = 0
export SRAM_HALO = 20 5
export SRAM_UPPER_ORIENT = R0
export SRAM_LOWER_ORIENT = R0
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
