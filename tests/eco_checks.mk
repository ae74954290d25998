# Own checks on the partition after the edge-lag ECO and on the top with it.
# Each runs the frozen design's check with the ECO partition's files, into
# folders of its own.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_FIBER := $(ECO_ROOT)/build/fbg_fiber_eco
ECO_TOP := $(ECO_ROOT)/build/fbg_top_eco
ECO_CHECK = $(MAKE) --no-print-directory -C $(ECO_ROOT)

.PHONY: eco-top-unchanged eco-top-unchanged-bad eco-scan-shift eco-clock eco-layout eco-antenna eco-flat-timing eco-ir-sum eco-bist-timing

# The top's database in the assembly is the signed-off one, byte for byte.
# Sign-off's frozen check refuses a start equal to the final layout, so this
# stands in for it.
eco-top-unchanged:
	cmp $(ECO_TOP)/final.odb $(ECO_ROOT)/build/fbg_top/final.odb
	@echo "PASS: the assembly's top database equals the signed-off one"

# The comparison must fail on another database, the partition's
eco-top-unchanged-bad:
	$(call must_fail,$(ECO_ROOT)/build/own/eco_top_unchanged_bad.log,differ,\
	  cmp $(ECO_ROOT)/build/fbg_fiber/final.odb $(ECO_ROOT)/build/fbg_top/final.odb)

# The ECO adds no scan flop, so the chains keep the lengths stitched at placement
eco-scan-shift:
	$(SCAN_FIBER_RUN) --netlist $(ECO_FIBER)/final.v --work $(SCAN_WORK)/fbg_fiber_eco
	$(SCAN_TOP_RUN) --partition $(ECO_FIBER)/final.v --work $(SCAN_WORK)/fbg_top_eco

eco-clock:
	$(ECO_CHECK) -f flow/Makefile LEVEL=fbg_fiber_eco check-clock CLOCK_DB=$(ECO_FIBER)/final.odb

# Utilization stays the frozen partition's, taken after scan replacement
eco-layout:
	$(ECO_CHECK) check-layout LAYOUT_OUT=$(ECO_ROOT)/build/layout-checks-eco \
	  LAYOUT_FIBER_DB=$(ECO_FIBER)/final.odb LAYOUT_FIBER_GDS=$(ECO_FIBER)/final.gds LAYOUT_TOP_GDS=$(ECO_TOP)/final.gds

eco-antenna:
	$(ECO_CHECK) check-antenna ANTENNA_OUT=$(ECO_ROOT)/build/antenna-eco \
	  ANTENNA_FIBER_GDS=$(ECO_FIBER)/final.gds ANTENNA_TOP_GDS=$(ECO_TOP)/final.gds

# From the sign-off runs of the ECO partition and of the top with it
eco-flat-timing:
	$(ECO_CHECK) flat-timing FLAT_BUILD=$(ECO_ROOT)/build/flat-timing-eco \
	  FLAT_TOP_RUN=$(ECO_ROOT)/build/signoff/fbg_top_eco FLAT_FIBER_RUN=$(ECO_ROOT)/build/signoff/fbg_fiber_eco

eco-ir-sum:
	python3 $(ECO_ROOT)/tests/ir_sum.py $(ECO_ROOT)/build/signoff/fbg_fiber_eco $(ECO_ROOT)/build/signoff/fbg_top_eco \
	  --report $(ECO_ROOT)/build/ir-sum-eco/ir_sum.csv

eco-bist-timing:
	$(ECO_CHECK) bist-timing bist-timing-top BIST=$(ECO_ROOT)/build/bist-timing-eco BIST_FIBER=$(ECO_FIBER)
