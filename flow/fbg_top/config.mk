# Subsystem top

TOP_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(TOP_CONFIG_DIR)/../..)
export BUILD_ROOT ?= $(PROJECT_ROOT)/build
IHP_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FIBER_VIEWS = $(BUILD_ROOT)/fbg_fiber

# Design
export DESIGN_NAME = fbg_top
export PLATFORM = ihp-sg13g2
# The partition enters synthesis as a port-only module generated from its RTL,
# because slang would hand its LANES parameter to the Liberty cell
export FIBER_STUB = $(BUILD_ROOT)/fbg_top/fbg_fiber_stub.v
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join('$(PROJECT_ROOT)/' + f for f in json.load(open('$(PROJECT_ROOT)/designs/fbg_top.json'))['files'] if not f.startswith('rtl/fiber/') and f != 'rtl/common/sram_2048x64.sv'))") $(FIBER_STUB)
export SDC_FILE = $(PROJECT_ROOT)/constraints/fbg_top_func.sdc

# Macros and corners: the two SRAMs and the partition's placed views
TABLE_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
BUFFER_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(IHP_DIR)/lef/$(TABLE_SRAM).lef $(IHP_DIR)/lef/$(BUFFER_SRAM).lef \
  $(FIBER_VIEWS)/fbg_fiber.lef
export ADDITIONAL_SLOW_LIBS = $(IHP_DIR)/lib/$(TABLE_SRAM)_slow_1p08V_125C.lib \
  $(IHP_DIR)/lib/$(BUFFER_SRAM)_slow_1p08V_125C.lib $(FIBER_VIEWS)/fbg_fiber_slow.lib
export ADDITIONAL_FAST_LIBS = $(IHP_DIR)/lib/$(TABLE_SRAM)_fast_1p32V_m55C.lib \
  $(IHP_DIR)/lib/$(BUFFER_SRAM)_fast_1p32V_m55C.lib $(FIBER_VIEWS)/fbg_fiber_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
SYNTH_DEPENDS = $(FIBER_STUB) $(FIBER_VIEWS)/fbg_fiber.lef $(FIBER_VIEWS)/fbg_fiber_slow.lib $(FIBER_VIEWS)/fbg_fiber_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 8

# Floorplan
# The die follows from the partition's outline: two columns of two partitions
# with 40 um channels, a spine each side and the north band.
export PARTITION_MASTER = fbg_fiber
export PARTITION_CHANNEL = 40
export SPINE_WIDTH = 250
# The band holds the 336 um result buffer with a logic strip above it that
# carries the north pins and the partitions' buses to the spines
export BAND_HEIGHT = 700
export CORE_MARGIN = 5
export FIBER_WEST_ORIENT = R0
export FIBER_EAST_ORIENT = MY
export SRAM_MASTERS = $(TABLE_SRAM) $(BUFFER_SRAM)
export SRAM_ORIENT = MX
export SRAM_HALO = 20 5
export PARTITION_HALO = 5
export PIN_EDGE = north
export PIN_LAYER = Metal4
export PIN_ORDER = adc_data[0:47] laser_trig laser_step laser_sweep clk rst_n axi_clk axi_rst_n irq \
  s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid \
  s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid \
  s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready \
  m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast \
  mbist_addr mbist_din mbist_bm mbist_men mbist_wen mbist_ren mbist_en mbist_sel mbist_dout \
  scan_en scan_mode scan_in scan_out adc_data[48:95]
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Scan
export SCAN_FLOP = sg13g2_sdfrbp_1
export SCAN_COLUMN_WIDTH = 50
export SCAN_CHAIN_CLOCKS = clk clk clk axi_clk
export SCAN_AVOID_LAST = *_reset*

# Power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_SRAM_STRAP_WIDTH = 2.2
export PDN_SRAM_STRAP_PITCH = 20
export PDN_TOP_STRAP_WIDTH = 2.2
export PDN_TOP_STRAP_SPACING = 37.8
# TopMetal2 straps stay under 5 um wide, so the kit's wide-line spacing never applies
export PDN_TM2_STRAP_WIDTH = 4.0
export PDN_TM2_STRAP_SPACING = 37.8

# Placement
export DETAIL_PLACE_MAX_DISPLACEMENT = 200
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
