# Flat timing across both levels and the IR drop sum

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD := $(FLAT_ROOT)/build/flat-timing
FLAT_SCRIPT := $(FLAT_ROOT)/tests/flat_timing.tcl
FLAT_CASES := $(FLAT_ROOT)/tests/cases/flat_timing
FLAT_THREADS = 4
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT)

# Netlists and parasitics of both levels, from each level's sign-off run,
# whose extraction has the corner's maximum or minimum RC
FLAT_TOP_RUN = $(FLAT_ROOT)/build/signoff/fbg_top
FLAT_FIBER_RUN = $(FLAT_ROOT)/build/signoff/fbg_fiber
FLAT_TOP_NETLIST = $(FLAT_TOP_RUN)/layout/final.v
FLAT_FIBER_NETLIST = $(FLAT_FIBER_RUN)/layout/final.v
FLAT_TOP_SPEF_slow = $(FLAT_TOP_RUN)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast = $(FLAT_TOP_RUN)/parasitics/fast_1p32V_m40C.spef
FLAT_FIBER_SPEF_slow = $(FLAT_FIBER_RUN)/parasitics/slow_1p08V_125C.spef
FLAT_FIBER_SPEF_fast = $(FLAT_FIBER_RUN)/parasitics/fast_1p32V_m40C.spef
FLAT_INSTANCES = u_fiber0 u_fiber1 u_fiber2 u_fiber3

IR_BUILD := $(FLAT_ROOT)/build/ir-sum
IR_CASES := $(FLAT_ROOT)/tests/cases/ir_sum
IR_PARTITION_RUN = $(FLAT_ROOT)/build/signoff/fbg_fiber
IR_TOP_RUN = $(FLAT_ROOT)/build/signoff/fbg_top

.PHONY: flat-timing flat-timing-fiber flat-timing-bad ir-sum ir-sum-bad

# Bad inputs use must_fail from own_checks.mk, which the Makefile includes first

# Run one session, add its results line to a table and count it if it fails
# Arguments: session name, table, settings.
define flat_session
echo "== flat timing $(1)"; \
env $(3) FLAT_OUT=$(FLAT_BUILD)/$(1) $(FLAT_STA) > $(FLAT_BUILD)/$(1).log 2>&1; code=$$?; \
grep "^MISS\|^FAIL:\|^PASS:\|^result:" $(FLAT_BUILD)/$(1).log; \
if [ $$code -ne 0 ] || ! grep -q ' PASS$$' $(FLAT_BUILD)/$(1)/result.txt 2>/dev/null; then \
  echo "FAIL: session $(1) ended with exit status $$code (see $(FLAT_BUILD)/$(1).log)"; failed=$$((failed + 1)); \
fi; \
cat $(FLAT_BUILD)/$(1)/result.txt >> $(2) 2>/dev/null;
endef

# Give the verdict of a set of sessions
# Arguments: table, number of sessions.
define flat_verdict
echo "results in $(1):"; cat $(1) 2>/dev/null; \
if [ $$failed -ne 0 ]; then echo "FAIL: flat timing failed in $$failed of $(2) sessions"; exit 1; fi; \
echo "PASS: flat timing met in all $(2) sessions"
endef

# Flat timing of the top with the four partitions, both modes and corners
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/results.txt
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_session,fbg_top_$(mode)_$(corner),$(FLAT_BUILD)/results.txt,\
	  FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_DESIGN=fbg_top \
	  FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_FIBER_NETLIST)" \
	  FLAT_SPEF=$(FLAT_TOP_SPEF_$(corner)) FLAT_BLOCK_SPEF=$(FLAT_FIBER_SPEF_$(corner)) \
	  FLAT_BLOCK_PATHS="$(FLAT_INSTANCES)" FLAT_SDC=$(FLAT_ROOT)/constraints/fbg_top_$(mode).sdc))) \
	$(call flat_verdict,$(FLAT_BUILD)/results.txt,4)

# The same sessions on the routed partition alone
flat-timing-fiber:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/results_fiber.txt
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_session,fbg_fiber_$(mode)_$(corner),$(FLAT_BUILD)/results_fiber.txt,\
	  FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_DESIGN=fbg_fiber FLAT_NETLISTS=$(FLAT_FIBER_NETLIST) \
	  FLAT_SPEF=$(FLAT_FIBER_SPEF_$(corner)) FLAT_BLOCK_PATHS= FLAT_SDC=$(FLAT_ROOT)/constraints/fbg_fiber_$(mode).sdc))) \
	$(call flat_verdict,$(FLAT_BUILD)/results_fiber.txt,4)

# Stand-in for the routed top: the netlist of the placed top, which has no SPEF
FLAT_STANDIN := $(FLAT_BUILD)/standin/fbg_top.v
$(FLAT_STANDIN): $(FLAT_ROOT)/build/fbg_top/resize.odb
	@mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.tmp > $(@D)/netlist.tcl
	openroad -exit -no_init -no_splash -threads 1 $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; exit 1; }
	mv $@.tmp $@

# Hand-written top with two copies of a partition whose cell names contain a
# slash, which must pass, and the same with one partition net left out of its SPEF
FLAT_CROSSING = env FLAT_DESIGN=crossing_top FLAT_NETLISTS="$(FLAT_CASES)/crossing_top.v $(FLAT_CASES)/crossing_partition.v" \
  FLAT_SPEF=$(FLAT_CASES)/crossing_top.spef FLAT_BLOCK_PATHS="u_part0 u_part1" FLAT_SDC=$(FLAT_CASES)/crossing_top.sdc FLAT_SRAMS=

# The crossing cases, the stand-in top without its SPEF, and the partition with clk at 5 ns
flat-timing-bad: $(FLAT_STANDIN)
	@mkdir -p $(FLAT_BUILD)/bad
	@echo "== crossing control, which must pass"
	@$(FLAT_CROSSING) FLAT_BLOCK_SPEF=$(FLAT_CASES)/crossing_partition.spef FLAT_OUT=$(FLAT_BUILD)/bad/crossing_control \
	  $(FLAT_STA) > $(FLAT_BUILD)/bad/crossing_control.log 2>&1 \
	  || { grep "^MISS\|^FAIL:" $(FLAT_BUILD)/bad/crossing_control.log; echo "FAIL: the crossing control failed"; exit 1; }
	@tail -1 $(FLAT_BUILD)/bad/crossing_control.log
	sed '/^\*D_NET \*1 /,/^\*END/d' $(FLAT_CASES)/crossing_partition.spef > $(FLAT_BUILD)/bad/crossing_partition_no_n1.spef
	$(call must_fail,$(FLAT_BUILD)/bad/crossing_no_n1.log,MISS: 2 loaded nets have no parasitics,\
	  $(FLAT_CROSSING) FLAT_BLOCK_SPEF=$(FLAT_BUILD)/bad/crossing_partition_no_n1.spef FLAT_OUT=$(FLAT_BUILD)/bad/crossing_no_n1 $(FLAT_STA))
	$(call must_fail,$(FLAT_BUILD)/bad/standin_no_spef.log,FAIL: no SPEF of fbg_top,\
	  env FLAT_NETLISTS="$(FLAT_STANDIN) $(FLAT_FIBER_NETLIST)" FLAT_SPEF=$(FLAT_BUILD)/standin/fbg_top.spef \
	  FLAT_OUT=$(FLAT_BUILD)/bad/standin_no_spef $(FLAT_STA))
	$(call must_fail,$(FLAT_BUILD)/bad/fbg_fiber_5ns.log,MISS: setup slack -,\
	  env FLAT_DESIGN=fbg_fiber FLAT_NETLISTS=$(FLAT_FIBER_NETLIST) FLAT_SPEF=$(FLAT_FIBER_SPEF_slow) FLAT_BLOCK_PATHS= \
	  FLAT_SDC=$(FLAT_CASES)/fbg_fiber_func_5ns.sdc FLAT_OUT=$(FLAT_BUILD)/bad/fbg_fiber_5ns $(FLAT_STA))

# IR drop of the partition's run and the top's run, added per rail
ir-sum:
	python3 $(FLAT_ROOT)/tests/ir_sum.py $(IR_PARTITION_RUN) $(IR_TOP_RUN) --report $(IR_BUILD)/ir_sum.csv

# Hand-written runs: a top that passes with the partition, one with VDD too low,
# and one whose VSS table has no Voltage column. Each bad top is the passing one
# with its own files laid over it.
ir-sum-bad:
	@rm -rf $(IR_BUILD)/bad
	@mkdir -p $(IR_BUILD)/bad
	@for case in top_over top_no_voltage; do \
	  cp -r $(IR_CASES)/top $(IR_BUILD)/bad/$$case && cp -r $(IR_CASES)/$$case/. $(IR_BUILD)/bad/$$case/ || exit 1; \
	done
	@echo "== control, which must pass"
	@python3 $(FLAT_ROOT)/tests/ir_sum.py $(IR_CASES)/fiber $(IR_CASES)/top > $(IR_BUILD)/bad/control.log 2>&1 \
	  || { cat $(IR_BUILD)/bad/control.log; echo "FAIL: the control case failed"; exit 1; }
	@tail -1 $(IR_BUILD)/bad/control.log
	$(call must_fail,$(IR_BUILD)/bad/top_over.log,MISS: VDD drops 38.400 mV = 3.200% of 1.2 V,\
	  python3 $(FLAT_ROOT)/tests/ir_sum.py $(IR_CASES)/fiber $(IR_BUILD)/bad/top_over)
	$(call must_fail,$(IR_BUILD)/bad/top_no_voltage.log,VSS.voltage.csv has no column Voltage,\
	  python3 $(FLAT_ROOT)/tests/ir_sum.py $(IR_CASES)/fiber $(IR_BUILD)/bad/top_no_voltage)
