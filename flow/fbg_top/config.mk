# Subsystem top

TOP_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(TOP_CONFIG_DIR)/../..)
export BUILD_ROOT ?= $(PROJECT_ROOT)/build
IHP_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# The partition's routed views; its placed views (early/) serve synthesis in CI
export FIBER_VIEWS ?= $(BUILD_ROOT)/fbg_fiber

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
export ADDITIONAL_TYP_LIBS = $(IHP_DIR)/lib/$(TABLE_SRAM)_typ_1p20V_25C.lib \
  $(IHP_DIR)/lib/$(BUFFER_SRAM)_typ_1p20V_25C.lib $(FIBER_VIEWS)/fbg_fiber_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
SYNTH_DEPENDS = $(FIBER_STUB)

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
# The gap under the SRAMs carries the band's east-west wires past them
export SRAM_BAND_GAP = 70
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
# Each net between the west and the east spine gets a repeater, fixed in a
# window of the channel blockage at the crossing of the channels, after the
# first legalization and after each repair at global route (crossing.tcl;
# trial top-29: no slew miss between the spines at the routed ECO's start,
# where top-23 read 3.27 ns on one)
export CROSSING_REPEATER = sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Clock tree
# Ports held by case analysis get their buffers and repair in this stage
export HELD_PORTS = scan_en scan_mode mbist_en* mbist_men mbist_wen mbist_ren
export HELD_PORT_BUF = sg13g2_buf_4
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export CTS_SCRIPT = $(TOP_CONFIG_DIR)/cts.tcl
export CTS_DEPENDS = $(TOP_CONFIG_DIR)/clock_trunk.tcl
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The partitions' clock pins are reached by a buffered branch through the
# spines, balanced among them within CLOCK_BALANCE_STEP_NS. The registers'
# trees are then delayed at their roots until they trail those pins by the
# partition's own insertion delay from its views.
export CLOCK_BRANCH_BUF = sg13g2_buf_16
export CLOCK_REPEAT_DISTANCE = 600
export CLOCK_BALANCE_BUF = sg13g2_buf_4
export CLOCK_BALANCE_STEP_NS = 0.15
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export CLOCK_DELAY_CELL_NS = 1.0
export CLOCK_DELAY_MAX_BUFFERS = 40
# A clock trunk along the band and down the spines (clock_trunk.tcl), with a
# repeater every CLOCK_TRUNK_DISTANCE um, CLOCK_BAND_TAPS taps along the band
# and CLOCK_SPINE_TAPS down each spine, its trees sized at CLOCK_TRUNK_LAYER's
# RC and every clock net that drives no register routed on
# CLOCK_ROUTING_LAYERS (runs/fbg_top_clock_trunk.rst, trials top-18 to top-20).
# Release 1.0 was built without it, from the tree builder's H-tree.
export CLOCK_TRUNK_DISTANCE = 800
export CLOCK_BAND_TAPS = 8
export CLOCK_SPINE_TAPS = 8
export CLOCK_TRUNK_LAYER = TopMetal1
export CLOCK_ROUTING_LAYERS = TopMetal1-TopMetal2
# The register tree is balanced in rounds towards the 99th percentile of its
# registers' arrival
export CLOCK_TREE_ROUNDS = 12
export CLOCK_TREE_PERCENTILE = 99

# Global route
# Routing obstructions keep top-level wires off the partitions on the layers
# above their own
export ROUTE_OBSTRUCT_MASTERS = fbg_fiber
export ROUTE_OBSTRUCT_LAYERS = TopMetal1 TopMetal2
# The top's cells are sparse, so it keeps more of each layer than the partition
export ROUTING_LAYER_ADJUSTMENT = Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1 TopMetal2 0.1
export GRT_CONGESTION_ITERATIONS = 30
export ANTENNA_DIODE = sg13g2_antennanp
# Nets that cross a partition's edge get a diode at the top, since the
# partition's abstract carries no antenna values
export PARTITION_DIODES = 1
# Every partition output is buffered beside its pin before global routing
export PARTITION_OUTPUT_BUFFER = sg13g2_buf_8
# A diode fixed beyond the keep-out of each SRAM address pin before placement
# (place.tcl): the LEFs give these pins the most internal metal
export MACRO_DIODE_PINS = A_ADDR* A_BIST_ADDR*
# and a buffer there before the diode, which drives the pin alone (place.tcl)
export MACRO_BUFFER_PINS = A_ADDR* A_BIST_ADDR*
export MACRO_PIN_BUFFER = sg13g2_buf_2
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN = 10
# The global routes are judged against ratios 20% under the limits, since the
# router's check read 196.8 to 198.9 on nets that the kit's deck, counting the
# drawn gates, put over 200 (release 1.0), and most diodes then go in before
# detailed routing. The routed wires are judged against the limits, and the
# strict check of the GDS judges the result: top-23 with 20% there too took
# 2 h 9 min to route (rounds of 397, 110 and 31 diodes), top-29 with 0 took
# 65 min (317, 47 and 7). A margin of 3% covers the gate's own Metal1, which
# the router's check leaves out of the cumulative ratio and the deck counts:
# wire3437/A in the clean run of 8422810 read 199.57 in the router's check
# and 200.04 in the deck (Metal1 0.47).
export ANTENNA_STRICT_MARGIN = 3
export ANTENNA_GRT_STRICT_MARGIN = 20
# The diodes load the long nets between the partitions and the band past the
# slew limit, so slew and capacitance are repaired again after them with a
# wider margin, which leaves room for the detailed routes' detours
export FINAL_SLEW_MARGIN = 30
export FINAL_CAP_MARGIN = 30
# The BIST strobes' nets, held by case analysis in both modes, reach all 18
# SRAMs and the partitions; repair releases them, since sign-off judges their
# slew too
export REPAIR_HELD_NETS = 1

# Detailed route, only from a global route without overflow and nearly met.
# Hold is repaired again on the extracted routes.
export ROUTE_MIN_SETUP_NS = -0.1
# Hold at global route reads up to 0.3 ns short at the fast corner on scan
# and spine paths after the last legalization, and the routed ECO repairs it
# on the extracted routes
export ROUTE_MIN_HOLD_NS = -0.3
export DETAIL_ROUTE_ITERATIONS = 64
# Antenna rounds on the routed wires stop when one adds no diode. Each
# round's reroute can break a ratio again: after three rounds in trial
# top-32's routed ECO (122, 11 and 2 diodes) net16443 read 219.8 against
# 200 at sign-off
export ANTENNA_ROUTE_ROUNDS = 5

# Routed ECO, with hold also repaired in the BIST timing run's constraints
export BIST_SDC = $(PROJECT_ROOT)/constraints/fbg_top_bist.sdc
# The ECO times each corner at sign-off's RC. Setup is repaired with a margin
# for what is left between the flow's timing and sign-off's.
export ECO_SETUP_MARGIN = 0.20
# Hold is repaired with a margin that the reroute of the repaired nets leaves
# standing: top-14's reroute took 0.05 ns down to -0.0003 ns
export ECO_HOLD_MARGIN = 0.10
# The BIST run's hold is repaired with the same margin. At 0.25 ns (trial
# top-29) the repair put about 3,160 delay cells on ordinary paths, since the
# BIST constraints time every register, and their reroute moved the hold
# that the margin was meant to keep (release 1.0: +0.100 ns to -0.043 ns)
export ECO_BIST_HOLD_MARGIN = 0.10
# Cells that the ECO leaves alone stay in place, so that only the changed
# cells' nets are routed again (top-29: 12,801 nets rerouted)
export ECO_HOLD_UNCHANGED = 1
# A driver without a larger size, such as a hold repair's delay cell, whose
# net still breaks slew or capacitance gets this buffer beside it for its
# loads (release 1.0: hold20543/X at 463.9 fF against 300 fF)
export RELIEF_BUF = sg13g2_buf_8
# A signal net that runs further than this from its driver to a load gets a
# repeater halfway along its route in the routed ECO, before any sizing
# (top-33: about 5 mm from the band to the foot of the west spine, 3.353 ns
# against 2.507 ns; 31 nets of the top run 3 mm or more)
export ECO_REPEATER_UM = 3000
# A touch-up round of the routed ECO from its own extraction mends what the
# first round's reroute left over a limit
export ECO_TOUCHUP = 1
# Drivers are sized, or relieved, when a pin comes within these percentages
# of its slew or capacitance limit, since the reroute of a sized driver's net
# lengthens some (trial top-31: mbist_en[1] at 2.50 ns on its old route after
# sizing, 3.95 ns on its new one; top-32 with these margins: no pin over)
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export MACRO_SLEW_FRACTION = 0.8
export MACRO_SLEW_MASTERS = $(SRAM_MASTERS)
# Clock buffers are sized until register clock pins slew under this at the
# slow corner, which reads about 1.25 times the typical corner's slew
export CLOCK_PIN_SLEW_NS = 0.17
export MACRO_SLEW_BUF = sg13g2_buf_4
# The routed ECO balances the clk register tree again on the extraction and
# puts a repeater halfway to each clock pin over CLOCK_REPEATER_SLEW_NS that
# lies over CLOCK_REPEATER_UM from its driver (eco_clock.tcl). The clock
# check's bound is 0.22 ns at the slow corner, 0.15 ns at the typical and
# the fast ones; typical slews read about 0.78 times the slow ones and fast
# about 0.65. Pins between this and CLOCK_PIN_SLEW_NS whose driver has a
# larger size are left to sizing. Trial top-40 (this on top-38's routes):
# 0.408 ns of skew at the slow corner and 0.213 ns at the fast, clock pin
# slew 0.191 ns and 0.126 ns, where top-38 read 0.956, 0.551 and 0.469 ns.
# Repeaters stand at most CLOCK_REPEATER_SEGMENT_UM apart: with one halfway
# along a 1,455 um route the clean run of 57f1575 read 0.629 ns at the slow
# corner, and with them its routes gave 0.213 ns (trial top-45).
export ECO_CLOCK_REPAIR = 1
export CLOCK_REPEATER_SLEW_NS = 0.20
# A clock pin whose driver has no larger size, a register's or a trunk
# buffer's, gets its repeater from this bound, since sizing cannot mend it.
# In the clean run of 0a81eb2 a leaf of sg13g2_buf_16 reached five registers
# about 400 um away at 0.188 ns at the slow corner and 151.68 ps at the
# typical against sign-off's 150; in the run of d76be38 the east trunk's
# clk_trunk_east_4/A, driven by clk_trunk_east_3 (sg13g2_buf_16) about 800 um
# away, read 0.197 ns at the slow corner and 0.153 ns at the typical
export CLOCK_LARGEST_DRIVER_SLEW_NS = 0.17
export CLOCK_REPEATER_UM = 200
export CLOCK_REPEATER_SEGMENT_UM = 500
export CLOCK_REPEATER_BUF = sg13g2_buf_16

# Fill and stream
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_FILES = $(IHP_DIR)/gds/sg13g2_stdcell.gds $(IHP_DIR)/gds/$(TABLE_SRAM).gds \
  $(IHP_DIR)/gds/$(BUFFER_SRAM).gds $(FIBER_VIEWS)/final.gds
