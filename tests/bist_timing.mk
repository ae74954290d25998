# BIST timing of the routed partition and top

BIST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BIST := $(BIST_ROOT)/build/bist-timing
BIST_FIBER := $(BIST_ROOT)/build/fbg_fiber
BIST_TOP := $(BIST_ROOT)/build/fbg_top
BIST_CASES := $(BIST_ROOT)/tests/cases/bist_timing
BIST_FIBER_SDC := $(BIST_ROOT)/constraints/fbg_fiber_bist.sdc
BIST_TOP_SDC := $(BIST_ROOT)/constraints/fbg_top_bist.sdc
BIST_OPENROAD = openroad -exit -no_init -no_splash -threads 1 $(BIST_ROOT)/tests/bist_timing.tcl

.PHONY: bist-timing bist-timing-fiber-slow bist-timing-fiber-fast bist-timing-top bist-timing-top-inputs \
  bist-timing-top-slow bist-timing-top-fast bist-timing-bad

# Settings of one run: level, corner, database, SPEF, constraints, work folder, added Liberty
bist_settings = BIST_LEVEL=$(strip $(1)) BIST_CORNER=$(strip $(2)) BIST_DB=$(strip $(3)) BIST_SPEF=$(strip $(4)) \
  BIST_SDC="$(strip $(5))" BIST_WORK=$(strip $(6)) BIST_LIBS="$(strip $(7))"

# Run one corner, show its progress and keep its log beside the work folder
# Arguments: as bist_settings.
define bist_run
	@mkdir -p $(6)
	@echo "== BIST timing, $(1) $(2)"
	@{ $(call bist_settings,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) $(BIST_OPENROAD); echo $$? > $(6)/status; } 2>&1 \
	  | tee $(6).log
	@exit $$(cat $(6)/status)
endef

# Bad inputs use must_fail from own_checks.mk, which the Makefile includes first

# The routed partition comes from the flow when it is missing (see own_checks.mk)

# Routed partition at both corners
bist-timing: bist-timing-fiber-slow bist-timing-fiber-fast

bist-timing-fiber-slow bist-timing-fiber-fast: bist-timing-fiber-%: $(BIST_FIBER)/final.odb
	$(call bist_run,fbg_fiber,$*,$(BIST_FIBER)/final.odb,$(BIST_FIBER)/final_$*.spef,$(BIST_FIBER_SDC),$(BIST)/fbg_fiber_$*)

# Partition timing views with the BIST checks. The flow's views are made with
# the strobes held at 0, so they have no check on the BIST inputs.
$(BIST)/views/fbg_fiber_%.lib: $(BIST_FIBER)/final.odb $(BIST_FIBER_SDC) $(BIST_ROOT)/tests/bist_timing.tcl
	@mkdir -p $(BIST)/views/work_$*
	@echo "== BIST timing view, fbg_fiber $*"
	$(call bist_settings,fbg_fiber,$*,$(BIST_FIBER)/final.odb,$(BIST_FIBER)/final_$*.spef,$(BIST_FIBER_SDC),\
	  $(BIST)/views/work_$*) BIST_VIEW=$@.tmp \
	  $(BIST_OPENROAD) > $(BIST)/views/fbg_fiber_$*.log 2>&1 || (tail -5 $(BIST)/views/fbg_fiber_$*.log; exit 1)
	mv $@.tmp $@

# Routed top at both corners, with the partition's BIST views. The top is
# not built here, so the target fails while its database is missing.
bist-timing-top: bist-timing-top-slow bist-timing-top-fast

bist-timing-top-inputs:
	@for file in $(BIST_TOP)/final.odb $(BIST_TOP)/final_slow.spef $(BIST_TOP)/final_fast.spef; do \
	  [ -f $$file ] || { echo "FAIL: $$file is missing, route the top first"; exit 1; }; \
	done

bist-timing-top-slow bist-timing-top-fast: bist-timing-top-%: bist-timing-top-inputs $(BIST)/views/fbg_fiber_%.lib
	$(call bist_run,fbg_top,$*,$(BIST_TOP)/final.odb,$(BIST_TOP)/final_$*.spef,\
	  $(BIST_TOP_SDC),$(BIST)/fbg_top_$*,$(BIST)/views/fbg_fiber_$*.lib)

# The partition at the slow corner with the strobes held at 0, with a 10 ns
# test clock, without the read-back budget, without a SPEF, and with a SPEF
# that holds no net
BIST_BAD = $(BIST)/bad
BIST_BAD_RUN = $(call bist_settings,fbg_fiber,slow,$(BIST_FIBER)/final.odb,$(1),$(2),$(BIST_BAD)/$(3)) $(BIST_OPENROAD)

bist-timing-bad: $(BIST_FIBER)/final.odb
	$(call must_fail,$(BIST_BAD)/strobes_held.log,MISS: no BIST path found to any of the,\
	  $(call BIST_BAD_RUN,$(BIST_FIBER)/final.spef,$(BIST_FIBER_SDC) $(BIST_CASES)/strobes_held.sdc,strobes_held))
	$(call must_fail,$(BIST_BAD)/fast_clock.log,BIST endpoints miss setup,\
	  $(call BIST_BAD_RUN,$(BIST_FIBER)/final.spef,$(BIST_FIBER_SDC) $(BIST_CASES)/fast_clock.sdc,fast_clock))
	@mkdir -p $(BIST_BAD)
	patch -s -r - -o $(BIST_BAD)/readback_unbudgeted.sdc $(BIST_FIBER_SDC) $(BIST_CASES)/readback_unbudgeted.patch
	$(call must_fail,$(BIST_BAD)/readback_unbudgeted.log,unconstrained endpoints,\
	  $(call BIST_BAD_RUN,$(BIST_FIBER)/final.spef,$(BIST_BAD)/readback_unbudgeted.sdc,readback_unbudgeted))
	$(call must_fail,$(BIST_BAD)/no_parasitics.log,MISS: missing inputs,\
	  $(call BIST_BAD_RUN,$(BIST_BAD)/none.spef,$(BIST_FIBER_SDC),no_parasitics))
	$(call must_fail,$(BIST_BAD)/ports_only.log,drivers with loads have no parasitics,\
	  $(call BIST_BAD_RUN,$(BIST_CASES)/ports_only.spef,$(BIST_FIBER_SDC),ports_only))
