# Layout geometry checks

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_OUT := $(LAYOUT_ROOT)/build/layout-checks
LAYOUT_CASES := $(LAYOUT_ROOT)/tests/cases/layout
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_CHECK = openroad -exit -no_init -no_splash -threads 1 $(LAYOUT_ROOT)/tests/check_layout.tcl
LAYOUT_TM2 = $(LAYOUT_PYTHON) $(LAYOUT_ROOT)/tests/check_tm2_spacing.py
LAYOUT_COMMA := ,

# Final databases and GDS of both levels; override to check an earlier stage.
# Utilization is the specification's figure, taken after scan replacement.
LAYOUT_FIBER_UTIL_DB ?= $(LAYOUT_ROOT)/build/fbg_fiber/scan.odb
LAYOUT_FIBER_DB ?= $(LAYOUT_ROOT)/build/fbg_fiber/final.odb
LAYOUT_FIBER_GDS ?= $(LAYOUT_ROOT)/build/fbg_fiber/final.gds
LAYOUT_TOP_DB ?= $(LAYOUT_ROOT)/build/fbg_top/final.odb
LAYOUT_TOP_GDS ?= $(LAYOUT_ROOT)/build/fbg_top/final.gds

.PHONY: check-layout check-layout-bad

# Run one check into its log, print its misses and verdicts, and note a failure
# Arguments: log, command.
define layout_run
	@echo "== $(notdir $(basename $(1)))"
	@$(2) > $(1) 2>&1; status=$$?; grep "^MISS\|^check_layout" $(1); \
	if [ $$status -ne 0 ]; then echo "$(notdir $(basename $(1))) failed with exit status $$status (see $(1))"; \
	echo $(notdir $(basename $(1))) >> $(LAYOUT_OUT)/failed; fi
endef

# Run a check that must fail with exit status 1 and print every expected text
# Arguments: log, expected texts separated by '|', command.
define layout_must_fail
	@mkdir -p $(dir $(1))
	@echo "== $(notdir $(basename $(1))), which must fail"
	@$(3) > $(1) 2>&1; status=$$?; grep "^MISS\|^FAIL:" $(1) | head -12; tail -1 $(1); \
	if [ $$status -ne 1 ]; then echo "FAIL: exit status $$status on the bad input, expected 1 (see $(1))"; exit 1; fi; \
	texts='$(strip $(2))'; set -f; IFS='|'; for text in $$texts; do \
	  grep -qF -- "$$text" $(1) || { echo "FAIL: no '$$text' in $(1)"; exit 1; }; \
	done; echo "PASS: the check failed on its bad input as expected"
endef

# Both levels on their final databases. Every check runs, and the target
# fails at the end if any of them failed.
check-layout:
	@mkdir -p $(LAYOUT_OUT)
	@rm -f $(LAYOUT_OUT)/failed
	$(call layout_run,$(LAYOUT_OUT)/fbg_fiber_utilization.log,env LAYOUT_LEVEL=fbg_fiber LAYOUT_CHECKS=utilization LAYOUT_CONFIG= LAYOUT_DEF= LAYOUT_DB=$(LAYOUT_FIBER_UTIL_DB) $(LAYOUT_CHECK))
	$(call layout_run,$(LAYOUT_OUT)/fbg_fiber.log,env LAYOUT_LEVEL=fbg_fiber LAYOUT_CHECKS="pins layers" LAYOUT_CONFIG= LAYOUT_DEF= LAYOUT_DB=$(LAYOUT_FIBER_DB) $(LAYOUT_CHECK))
	$(call layout_run,$(LAYOUT_OUT)/fbg_fiber_tm2.log,$(LAYOUT_TM2) --level fbg_fiber --gds $(LAYOUT_FIBER_GDS))
	$(call layout_run,$(LAYOUT_OUT)/fbg_top.log,env LAYOUT_LEVEL=fbg_top LAYOUT_CHECKS= LAYOUT_CONFIG= LAYOUT_DEF= LAYOUT_DB=$(LAYOUT_TOP_DB) $(LAYOUT_CHECK))
	$(call layout_run,$(LAYOUT_OUT)/fbg_top_tm2.log,$(LAYOUT_TM2) --level fbg_top --gds $(LAYOUT_TOP_GDS))
	@if [ -f $(LAYOUT_OUT)/failed ]; then echo "check-layout: failed: $$(tr '\n' ' ' < $(LAYOUT_OUT)/failed)"; exit 1; fi
	@echo "check-layout: pass"

# Every check on its bad inputs, the TopMetal2 rule also on a good one
LAYOUT_BAD = $(LAYOUT_OUT)/bad
LAYOUT_OUTLINE = LAYOUT_LEFS=$(LAYOUT_CASES)/fbg_fiber_outline.lef

$(LAYOUT_BAD)/%.gds: $(LAYOUT_CASES)/%.txt $(LAYOUT_ROOT)/tests/check_tm2_spacing.py
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_TM2) --level fbg_top --write-case $< --gds $@

check-layout-bad: $(LAYOUT_BAD)/tm2_parallel_bad.gds $(LAYOUT_BAD)/tm2_mixed_bad.gds $(LAYOUT_BAD)/tm2_good.gds
	$(call layout_must_fail,$(LAYOUT_BAD)/missing.log,MISS: database $(LAYOUT_BAD)/missing.odb is missing,\
	  env LAYOUT_LEVEL=fbg_top LAYOUT_DB=$(LAYOUT_BAD)/missing.odb $(LAYOUT_CHECK))
	$(call layout_must_fail,$(LAYOUT_BAD)/utilization.log,MISS: utilization 67.9% is above the limit of 52.5%,\
	  env LAYOUT_LEVEL=fbg_fiber LAYOUT_CHECKS=utilization LAYOUT_DEF=$(LAYOUT_CASES)/fbg_fiber_utilization_bad.def $(LAYOUT_CHECK))
	$(call layout_must_fail,$(LAYOUT_BAD)/channels.log,\
	  MISS: column channel between u_fiber0 and u_fiber2 is 45.00 um|MISS: row channel between u_fiber1 and u_fiber0 is -2.00 um$(LAYOUT_COMMA) not positive,\
	  env LAYOUT_LEVEL=fbg_top LAYOUT_CHECKS=channels LAYOUT_DEF=$(LAYOUT_CASES)/fbg_top_channels_bad.def $(LAYOUT_OUTLINE) $(LAYOUT_CHECK))
	$(call layout_must_fail,$(LAYOUT_BAD)/fiber_pins.log,\
	  MISS: port feed_sum[1] at (49.90 0.00) (50.10 1.00) is not on the west edge|MISS: port feed_valid comes before rst_n from north to south|MISS: PIN_ORDER names ctl_start|MISS: port scan_en is not in PIN_ORDER,\
	  env LAYOUT_LEVEL=fbg_fiber LAYOUT_CHECKS=pins LAYOUT_CONFIG=$(LAYOUT_CASES)/fbg_fiber_pins_bad.mk LAYOUT_DEF=$(LAYOUT_CASES)/fbg_fiber_pins_bad.def $(LAYOUT_CHECK))
	$(call layout_must_fail,$(LAYOUT_BAD)/top_pins.log,\
	  MISS: u_fiber2 (R0): 3 of 3 pins face away from the east spine|MISS: u_fiber2 in the east column is placed R0$(LAYOUT_COMMA) not MY|MISS: port rst_n at (249.90 0.00) (250.10 1.00) is not on the north edge|MISS: port clk comes before adc_data[1] from west to east|MISS: port irq is not in PIN_ORDER|MISS: PIN_ORDER names laser_trig,\
	  env LAYOUT_LEVEL=fbg_top LAYOUT_CHECKS=pins LAYOUT_CONFIG=$(LAYOUT_CASES)/fbg_top_pins_bad.mk LAYOUT_DEF=$(LAYOUT_CASES)/fbg_top_pins_bad.def $(LAYOUT_OUTLINE) $(LAYOUT_CHECK))
	$(call layout_must_fail,$(LAYOUT_BAD)/fiber_layers.log,\
	  MISS: signal segment on TopMetal1 outside Metal2 to Metal5 in 1 net|MISS: signal via Metal5-TopMetal1 outside Metal2 to Metal5|MISS: signal segment on Metal1 outside Metal2 to Metal5|MISS: 1 signal net with two or more terminals without routing|MISS: supply net VDD uses Metal3,\
	  env LAYOUT_LEVEL=fbg_fiber LAYOUT_CHECKS=layers LAYOUT_DEF=$(LAYOUT_CASES)/fbg_fiber_layers_bad.def $(LAYOUT_CHECK))
	$(call layout_must_fail,$(LAYOUT_BAD)/top_layers.log,\
	  MISS: 3 top-level signal shapes over a partition|MISS: net feed_link crosses partition u_fiber0 with a segment on Metal3 at (255.86 3103.06) (265.36 3103.06)|MISS: net cross_link crosses partition u_fiber0|MISS: net cross_link crosses partition u_fiber2|MISS: signal segment on Metal1 outside Metal2 to TopMetal2,\
	  env LAYOUT_LEVEL=fbg_top LAYOUT_CHECKS=layers LAYOUT_DEF=$(LAYOUT_CASES)/fbg_top_layers_bad.def $(LAYOUT_OUTLINE) $(LAYOUT_CHECK))
	$(call layout_must_fail,$(LAYOUT_BAD)/tm2_missing.log,MISS: GDS $(LAYOUT_BAD)/missing.gds is missing,\
	  $(LAYOUT_TM2) --level fbg_top --gds $(LAYOUT_BAD)/missing.gds)
	$(call layout_must_fail,$(LAYOUT_BAD)/tm2_parallel_bad.log,\
	  MISS: TopMetal2 lines 4.00 um apart over 60.00 um|2 wider than 5 um$(LAYOUT_COMMA) 1 closer than 5 um,\
	  $(LAYOUT_TM2) --level fbg_top --gds $(LAYOUT_BAD)/tm2_parallel_bad.gds)
	$(call layout_must_fail,$(LAYOUT_BAD)/tm2_mixed_bad.log,\
	  MISS: TopMetal2 lines 4.00 um apart over 60.00 um|1 wider than 5 um$(LAYOUT_COMMA) 1 closer than 5 um,\
	  $(LAYOUT_TM2) --level fbg_top --gds $(LAYOUT_BAD)/tm2_mixed_bad.gds)
	@echo "== tm2_good, which must pass"
	@$(LAYOUT_TM2) --level fbg_top --gds $(LAYOUT_BAD)/tm2_good.gds > $(LAYOUT_BAD)/tm2_good.log 2>&1 || \
	  { tail -5 $(LAYOUT_BAD)/tm2_good.log; echo "FAIL: the TopMetal2 check rejected its good case"; exit 1; }
	@grep -F "6 wider than 5 um, 0 closer than 5 um" $(LAYOUT_BAD)/tm2_good.log || \
	  { echo "FAIL: the TopMetal2 check did not report 6 wide lines on its good case"; exit 1; }
