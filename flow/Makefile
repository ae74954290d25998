# Physical flow through placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

LEVEL ?= fbg_fiber
CONFIG := $(FLOW_DIR)/$(LEVEL)/config.mk
include $(CONFIG)

export BUILD_ROOT ?= $(PROJECT_ROOT)/build
export BUILD := $(BUILD_ROOT)/$(LEVEL)
export LEVEL
export THREADS = 8
export NUM_CORES = 8
# Scale of the nominal extraction's capacitance at each corner, as sign-off
# reads them
export CAP_FACTOR_SLOW = 1.12
export CAP_FACTOR_TYP = 1.0
export CAP_FACTOR_FAST = 0.88

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
  WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base
SCRIPTS = $(FLOW_DIR)/scripts
COMMON = $(SCRIPTS)/setup.tcl $(CONFIG)

# Run one stage: script, log name and any variable settings
define stage
	@mkdir -p $(BUILD)/logs
	@echo "== $(LEVEL): $(2)"
	$(3) $(OPENROAD) $(1) > $(BUILD)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/logs/$(2).log; exit 1)
	@grep -h "^\[stage\]" $(BUILD)/logs/$(2).log || true
endef

.PHONY: synth floorplan scan pdn place resize spares placed views early-views ci check-floorplan \
  check-floorplan-bad picture fiber top clean-level cts grt route eco fill final gds \
  check-clock check-clock-bad sources eco-assembly-gds eco-assembly-views eco-touchup
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
resize: $(BUILD)/resize.odb
spares: $(BUILD)/spares.odb
placed: $(BUILD)/placed.odb

# Synthesis in ORFS
$(BUILD)/synth.v: $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_DEPENDS)
	@mkdir -p $(BUILD)/logs
	@echo "== $(LEVEL): synth"
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/logs/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD)/synth_stat.txt

# Port-only partition module for the top's synthesis
FIBER_FILES = $(shell python3 -c "import json; print(' '.join('$(PROJECT_ROOT)/' + f for f in json.load(open('$(PROJECT_ROOT)/designs/fbg_fiber.json'))['files']))")
IHP_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
$(BUILD_ROOT)/fbg_top/fbg_fiber_stub.v: $(FIBER_FILES)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -lib $(IHP_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(IHP_LIB)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib; \
	  read_slang --top fbg_fiber $(FIBER_FILES); hierarchy -top fbg_fiber; proc; \
	  delete fbg_fiber/c:*; opt_clean -purge; write_verilog -noattr $@"

# Own stages, each from its predecessor's database
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(FLOW_DIR)/$(LEVEL)/floorplan.tcl $(COMMON)
	$(call stage,$(FLOW_DIR)/$(LEVEL)/floorplan.tcl,floorplan)

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb $(SCRIPTS)/scan.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/scan.tcl,scan)

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(FLOW_DIR)/$(LEVEL)/pdn.tcl $(COMMON)
	$(call stage,$(FLOW_DIR)/$(LEVEL)/pdn.tcl,pdn)

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(SCRIPTS)/place.tcl $(SCRIPTS)/stitch.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/place.tcl,place)

$(BUILD)/resize.odb: $(BUILD)/place.odb $(SCRIPTS)/resize.tcl $(SCRIPTS)/crossing.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/resize.tcl,resize)

$(BUILD)/spares.odb: $(BUILD)/resize.odb $(SCRIPTS)/spares.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/spares.tcl,spares)

# Last placed database of the level
PLACED_FROM_fbg_fiber = spares
PLACED_FROM_fbg_top = resize
$(BUILD)/placed.odb: $(BUILD)/$(PLACED_FROM_$(LEVEL)).odb
	cp $< $@

# Clock tree, routing and the final layout, each from its predecessor
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco-touchup: $(BUILD)/eco_touchup.odb
fill: $(BUILD)/fill.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

CTS_SCRIPT ?= $(SCRIPTS)/cts.tcl
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(CTS_SCRIPT) $(CTS_DEPENDS) $(SCRIPTS)/clock_tree.tcl $(COMMON)
	$(call stage,$(CTS_SCRIPT),cts)

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(SCRIPTS)/grt.tcl $(SCRIPTS)/antenna.tcl $(SCRIPTS)/crossing.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/grt.tcl,grt)

$(BUILD)/route.odb: $(BUILD)/grt.odb $(SCRIPTS)/route.tcl $(SCRIPTS)/antenna.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/route.tcl,route)

# Hold repair on the extracted routed layout, which the estimates before
# routing left short on the fast corner's port and reset paths
ifdef ECO_START
# A functional ECO starts from the signed-off database of its level
$(BUILD)/eco.odb: $(ECO_START) $(ECO_SCRIPT) $(SCRIPTS)/reroute.tcl $(SCRIPTS)/antenna.tcl $(COMMON)
	$(call stage,$(ECO_SCRIPT),eco)
else
$(BUILD)/eco.odb: $(BUILD)/route.odb $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_clock.tcl $(SCRIPTS)/reroute.tcl $(SCRIPTS)/antenna.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/eco.tcl,eco)
endif

# With ECO_TOUCHUP, a touch-up round of the routed ECO from the first
# round's database and extraction mends what that round's reroute left over
# a limit (eco.tcl), and the fill follows it
ifdef ECO_TOUCHUP
FILL_FROM = eco_touchup
$(BUILD)/eco_touchup.odb: $(BUILD)/eco.odb $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_clock.tcl $(SCRIPTS)/reroute.tcl $(SCRIPTS)/antenna.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/eco.tcl,eco_touchup,ECO_FROM=eco ECO_STAGE=eco_touchup)
else
FILL_FROM = eco
endif

$(BUILD)/fill.odb: $(BUILD)/$(FILL_FROM).odb $(SCRIPTS)/fill.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/fill.tcl,fill,FILL_FROM=$(FILL_FROM))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/fill.odb $(SCRIPTS)/final.tcl $(COMMON)
	$(call stage,$(SCRIPTS)/final.tcl,final)

# Stream the routed layout with the kit's cells and SRAM. The technology file
# names its LEFs relative to the DEF's folder, or the GDS loses its vias.
$(BUILD)/klayout.lyt: $(CONFIG)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyt \
	  --output $@ --lef-files $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) --reference-dir $(BUILD) \
	  --map-files $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.map

# The kit's SRAM views name empty bit-cell placeholders
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
define stream
	@echo "== $(LEVEL): gds $(1)"
	@mkdir -p $(dir $(1))
	cd $(BUILD) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(2)" -rd seal_file="" \
	  -rd out_file=$(1) -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1).log 2>&1 || (tail -30 $(1).log; exit 1)
	@grep -h "ERROR\|WARN" $(1).log | head -20 || true
	@ls -l $(1)
endef

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt $(GDS_FILES)
	$(call stream,$@,$(GDS_FILES))

# The top's routed layout, unchanged, streamed with the partition after its
# edge-lag ECO
ECO_FIBER_GDS = $(BUILD_ROOT)/fbg_fiber_eco/final.gds
ECO_GDS_FILES = $(subst $(FIBER_VIEWS)/final.gds,$(ECO_FIBER_GDS),$(GDS_FILES))
eco-assembly-gds: $(BUILD_ROOT)/fbg_top_eco/final.gds
$(BUILD_ROOT)/fbg_top_eco/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt $(ECO_GDS_FILES)
	$(call stream,$@,$(ECO_GDS_FILES))

# The top's timing views with the ECO partition's, its unchanged abstract, and
# a copy of its database, which sign-off compares with the signed-off one
ECO_ASSEMBLY = $(BUILD_ROOT)/fbg_top_eco
ECO_FIBER_VIEWS = $(BUILD_ROOT)/fbg_fiber_eco
ECO_LIB_ENV = $(foreach corner,SLOW TYP FAST,ADDITIONAL_$(corner)_LIBS="$(subst $(FIBER_VIEWS)/,$(ECO_FIBER_VIEWS)/,$(ADDITIONAL_$(corner)_LIBS))")
eco-assembly-views: $(ECO_ASSEMBLY)/$(DESIGN_NAME).lef $(ECO_ASSEMBLY)/$(DESIGN_NAME)_slow.lib \
  $(ECO_ASSEMBLY)/$(DESIGN_NAME)_typ.lib $(ECO_ASSEMBLY)/$(DESIGN_NAME)_fast.lib $(ECO_ASSEMBLY)/final.odb
$(ECO_ASSEMBLY)/$(DESIGN_NAME).lef $(ECO_ASSEMBLY)/final.odb: $(ECO_ASSEMBLY)/%: $(BUILD)/%
	@mkdir -p $(dir $@)
	cp $< $@
$(ECO_ASSEMBLY)/$(DESIGN_NAME)_%.lib: $(BUILD)/final.odb $(SCRIPTS)/timing_view.tcl $(ECO_FIBER_VIEWS)/fbg_fiber_%.lib
	@mkdir -p $(dir $@)
	$(call stage,$(SCRIPTS)/timing_view.tcl,timing_view_eco_$*,VIEW_STAGE=final VIEW_DIR=$(ECO_ASSEMBLY) VIEW_CORNER=$* $(ECO_LIB_ENV))

# Supply feed points for sign-off, where the chip's grid meets the top's straps
SOURCES_FILE = $(PROJECT_ROOT)/signoff/$(LEVEL).sources.toml
sources: $(BUILD)/pdn.odb $(SCRIPTS)/power_sources.tcl
	$(call stage,$(SCRIPTS)/power_sources.tcl,power_sources,SOURCES_FILE=$(SOURCES_FILE))
	@head -4 $(SOURCES_FILE)

# Clock tree figures at each corner and mode, judged against the bounds in
# clock_check.tcl. CLOCK_DB picks another stage's database.
CLOCK_DB ?= $(BUILD)/cts.odb
CLOCK_RUN = CLOCK_DB=$(CLOCK_DB) $(OPENROAD) $(SCRIPTS)/clock_check.tcl
check-clock: $(CLOCK_DB) $(SCRIPTS)/clock_check.tcl
	@mkdir -p $(BUILD)/logs
	@status=0; for corner in slow typ fast; do for mode in func shift; do \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SDC=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$$mode.sdc \
	    CLOCK_REPORT=$(BUILD)/clock_$${corner}_$$mode.rpt $(CLOCK_RUN) > $(BUILD)/logs/clock_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -h "^clock\|rror" $(BUILD)/logs/clock_$${corner}_$$mode.log; \
	done; done; exit $$status

# The check must fail on a skew bound of 1 ps
check-clock-bad: $(CLOCK_DB) $(SCRIPTS)/clock_check.tcl
	@echo "== clock check with a 1 ps skew bound, which must fail"
	@CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_SDC=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_func.sdc \
	  CLOCK_REPORT=$(BUILD)/clock_bad.rpt CLOCK_SKEW_SLOW_NS=0.001 $(CLOCK_RUN) > $(BUILD)/logs/clock_bad.log 2>&1; \
	status=$$?; grep -h "MISS\|rror" $(BUILD)/logs/clock_bad.log; \
	if [ $$status -ne 1 ]; then echo "FAIL: clock_check exited $$status with a 1 ps skew bound"; exit 1; fi; \
	grep -q "skew at the registers .*MISS" $(BUILD)/logs/clock_bad.log || { echo "FAIL: no skew miss"; exit 1; }; \
	echo "PASS: clock_check rejected a 1 ps skew bound"

# Abstract and timing views of the routed level, one session a corner
views: $(BUILD)/$(DESIGN_NAME).lef $(BUILD)/$(DESIGN_NAME)_slow.lib $(BUILD)/$(DESIGN_NAME)_typ.lib \
  $(BUILD)/$(DESIGN_NAME)_fast.lib

$(BUILD)/$(DESIGN_NAME).lef: $(BUILD)/final.odb $(SCRIPTS)/abstract.tcl
	$(call stage,$(SCRIPTS)/abstract.tcl,abstract,VIEW_STAGE=final VIEW_DIR=$(BUILD))

$(BUILD)/$(DESIGN_NAME)_%.lib: $(BUILD)/final.odb $(SCRIPTS)/timing_view.tcl
	$(call stage,$(SCRIPTS)/timing_view.tcl,timing_view_$*,VIEW_STAGE=final VIEW_DIR=$(BUILD) VIEW_CORNER=$*)

# Views of the placed level, enough for the top's synthesis and early checks
EARLY = $(BUILD)/early
early-views: $(EARLY)/$(DESIGN_NAME).lef $(EARLY)/$(DESIGN_NAME)_slow.lib $(EARLY)/$(DESIGN_NAME)_fast.lib

$(EARLY)/$(DESIGN_NAME).lef: $(BUILD)/placed.odb $(SCRIPTS)/abstract.tcl
	@mkdir -p $(EARLY)
	$(call stage,$(SCRIPTS)/abstract.tcl,abstract_early,VIEW_STAGE=placed VIEW_DIR=$(EARLY))

$(EARLY)/$(DESIGN_NAME)_%.lib: $(BUILD)/placed.odb $(SCRIPTS)/timing_view.tcl
	@mkdir -p $(EARLY)
	$(call stage,$(SCRIPTS)/timing_view.tcl,timing_view_early_$*,VIEW_STAGE=placed VIEW_DIR=$(EARLY) VIEW_CORNER=$*)

# Floorplan and scan check
CHECK = openroad -exit -no_init -no_splash $(PROJECT_ROOT)/tests/check_floorplan.tcl
BAD_CASE = $(PROJECT_ROOT)/tests/cases/floorplan/fbg_fiber_bad

# CI: the level through global placement, its constraint, macro and supply
# checks, and the floorplan check on that database and on its bad case
ci: $(BUILD)/place.odb $(SCRIPTS)/ci_checks.tcl
	$(call stage,$(SCRIPTS)/ci_checks.tcl,ci_checks,CHECK_DB=$(BUILD)/place.odb)
	FLOORPLAN_LEVEL=$(LEVEL) FLOORPLAN_CONFIG=$(CONFIG) FLOORPLAN_DB=$(BUILD)/place.odb $(CHECK) \
	  > $(BUILD)/logs/check_floorplan.log 2>&1 || (grep "^MISS\|check_floorplan" $(BUILD)/logs/check_floorplan.log; exit 1)
	@grep "^check_floorplan" $(BUILD)/logs/check_floorplan.log
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) check-floorplan-bad

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/placed.odb
	FLOORPLAN_LEVEL=$(LEVEL) FLOORPLAN_CONFIG=$(CONFIG) FLOORPLAN_DB=$(BUILD)/placed.odb $(CHECK)

# The check must reject a layout with a lower SRAM unmirrored and a pin on the north edge
check-floorplan-bad:
	@echo "== check_floorplan on $(BAD_CASE).def, which must fail"
	@FLOORPLAN_LEVEL=fbg_fiber FLOORPLAN_CONFIG=$(BAD_CASE).mk FLOORPLAN_DEF=$(BAD_CASE).def \
	  $(CHECK) > $(BUILD_ROOT)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "^MISS" $(BUILD_ROOT)/check_floorplan_bad.log | grep -v "no port"; \
	if [ $$status -ne 1 ]; then echo "FAIL: check_floorplan exited $$status on the bad case"; exit 1; fi; \
	for expected in "SRAM_LOWER_ORIENT is 'R0'" "lower_west in the lower row has orientation R0" \
	    "rst_n is not on the west edge"; do \
	  grep -q "$$expected" $(BUILD_ROOT)/check_floorplan_bad.log || \
	    { echo "FAIL: no miss for $$expected"; exit 1; }; \
	done; echo "PASS: check_floorplan rejected the bad case"

# Layout picture of the placed or final level, drawn by the GUI without a display
PICTURE_STAGE ?= placed
PICTURE = $(PROJECT_ROOT)/runs/$(LEVEL)_$(PICTURE_STAGE).png
picture: $(BUILD)/$(PICTURE_STAGE).odb $(SCRIPTS)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=480 PICTURE_STAGE=$(PICTURE_STAGE) \
	  openroad -no_init -no_splash -gui -exit $(SCRIPTS)/layout_image.tcl > $(BUILD)/logs/picture.log 2>&1
	@ls -l $(PICTURE)

# Both levels
fiber:
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=fbg_fiber placed views
top: fiber
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=fbg_top placed

clean-level:
	rm -rf $(BUILD)
