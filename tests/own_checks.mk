# Scan shift, four-state reset and sample latency checks

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN := $(OWN_ROOT)/build/own
OWN_TESTS := $(OWN_ROOT)/tests
OWN_FLOW = $(MAKE) --no-print-directory -C $(OWN_ROOT) -f flow/Makefile
OWN_COMMA := ,

.PHONY: scan-shift scan-shift-fiber scan-shift-top scan-shift-bad scan-shift-bad-swap scan-shift-bad-cut \
  scan-shift-bad-bypass scan-shift-bad-enable scan-shift-bad-top reset-xcheck reset-xcheck-bad sample-latency sample-latency-bad

# Run a command that must fail with exit status 1 and print the expected text
# Arguments: log, expected text, command.
define must_fail
	@mkdir -p $(dir $(1))
	@echo "== $(notdir $(basename $(1))), which must fail"
	@$(3) > $(1) 2>&1; status=$$?; grep "^MISS\|^FAIL:" $(1) | head -8; tail -1 $(1); \
	if [ $$status -ne 1 ]; then echo "FAIL: exit status $$status on the bad input, expected 1 (see $(1))"; exit 1; fi; \
	grep -qF -- "$(2)" $(1) || { echo "FAIL: no '$(2)' in $(1)"; exit 1; }; \
	echo "PASS: the check failed on its bad input as expected"
endef

# Final databases, from the flow when they are missing
$(OWN_ROOT)/build/fbg_fiber/final.odb:
	$(OWN_FLOW) LEVEL=fbg_fiber final
$(OWN_ROOT)/build/fbg_top/final.odb:
	$(OWN_FLOW) LEVEL=fbg_top final

# Scan shift through every chain of both levels, from the routed netlists.
# The top runs with the partition's netlist in place, so chains 4 to 19 are
# shifted through the partitions' flops.
SCAN_FIBER = $(OWN_ROOT)/build/fbg_fiber
SCAN_TOP = $(OWN_ROOT)/build/fbg_top
SCAN_WORK = $(OWN)/scan_shift
SCAN_FIBER_RUN = python3 $(OWN_TESTS)/scan_shift.py --level fbg_fiber --stitch-log $(SCAN_FIBER)/logs/place.log
SCAN_TOP_RUN = python3 $(OWN_TESTS)/scan_shift.py --level fbg_top --netlist $(SCAN_TOP)/final.v \
  --stitch-log $(SCAN_TOP)/logs/place.log --partition-stitch-log $(SCAN_FIBER)/logs/place.log

scan-shift: scan-shift-fiber scan-shift-top

scan-shift-fiber: $(SCAN_FIBER)/final.v
	$(SCAN_FIBER_RUN) --netlist $< --work $(SCAN_WORK)/fbg_fiber

scan-shift-top: $(SCAN_TOP)/final.v $(SCAN_FIBER)/final.v
	$(SCAN_TOP_RUN) --partition $(SCAN_FIBER)/final.v --work $(SCAN_WORK)/fbg_top

# The partition's netlist with SCD connections swapped between chains, cut,
# or moved to skip a flop, and with one scan enable tied low
SCAN_BAD = $(SCAN_WORK)/bad
$(SCAN_BAD)/fbg_fiber_%.v: $(SCAN_FIBER)/final.v $(OWN_TESTS)/cases/scan_shift/fbg_fiber_%.json $(OWN_TESTS)/scan_shift.py
	python3 $(OWN_TESTS)/scan_shift.py --level fbg_fiber --netlist $< --work $(SCAN_BAD) \
	  --break-case $(OWN_TESTS)/cases/scan_shift/fbg_fiber_$*.json --out $@

scan-shift-bad: scan-shift-bad-swap scan-shift-bad-cut scan-shift-bad-bypass scan-shift-bad-enable scan-shift-bad-top

scan-shift-bad-swap: $(SCAN_BAD)/fbg_fiber_swap.v
	$(call must_fail,$(SCAN_BAD)/swap.log,MISS: chain 1 ends at scan_out[2],\
	  $(SCAN_FIBER_RUN) --netlist $< --work $(SCAN_BAD)/swap)

scan-shift-bad-cut: $(SCAN_BAD)/fbg_fiber_cut.v
	$(call must_fail,$(SCAN_BAD)/cut.log,MISS: chain 2 is broken after 599 flops,\
	  $(SCAN_FIBER_RUN) --netlist $< --work $(SCAN_BAD)/cut)

scan-shift-bad-bypass: $(SCAN_BAD)/fbg_fiber_bypass.v
	$(call must_fail,$(SCAN_BAD)/bypass.log,MISS: chain 1 has 1082 flops$(OWN_COMMA) fewer than the 1083 stitched on clk,\
	  $(SCAN_FIBER_RUN) --netlist $< --work $(SCAN_BAD)/bypass)

scan-shift-bad-enable: $(SCAN_BAD)/fbg_fiber_enable.v
	$(call must_fail,$(SCAN_BAD)/enable.log,bits differ from scan_in delayed by its stitched 1083 cycles,\
	  $(SCAN_FIBER_RUN) --netlist $< --work $(SCAN_BAD)/enable)

# The top with that partition in every slot fails on chains 7, 11, 15 and 19
scan-shift-bad-top: $(SCAN_BAD)/fbg_fiber_enable.v $(SCAN_TOP)/final.v
	$(call must_fail,$(SCAN_BAD)/top_enable.log,MISS: chain 19:,\
	  $(SCAN_TOP_RUN) --partition $< --work $(SCAN_BAD)/top_enable)

# Four-state reset of both levels' RTL
reset-xcheck:
	python3 $(OWN_TESTS)/reset_xcheck.py --level fbg_fiber --work $(OWN)/reset_xcheck/fbg_fiber
	python3 $(OWN_TESTS)/reset_xcheck.py --level fbg_top --work $(OWN)/reset_xcheck/fbg_top

# The partition's result register without the reset of res_last
RESET_BAD = $(OWN)/reset_xcheck/bad
reset-xcheck-bad:
	@mkdir -p $(RESET_BAD)
	patch -s -r - -o $(RESET_BAD)/res_out.sv $(OWN_ROOT)/rtl/fiber/res_out.sv \
	  $(OWN_TESTS)/cases/reset_xcheck/res_out_no_reset.patch
	$(call must_fail,$(RESET_BAD)/res_out.log,MISS: res_last holds X or Z,\
	  python3 $(OWN_TESTS)/reset_xcheck.py --level fbg_fiber --work $(RESET_BAD) \
	  --replace rtl/fiber/res_out.sv=$(RESET_BAD)/res_out.sv)

# Sample latency in the top's RTL, at the specified limit and at 4 cycles
sample-latency:
	python3 $(OWN_TESTS)/sample_latency.py --work $(OWN)/sample_latency/limit_6

sample-latency-bad:
	$(call must_fail,$(OWN)/sample_latency/limit_4.log,cycles from the last sample to the input register$(OWN_COMMA) limit 4,\
	  python3 $(OWN_TESTS)/sample_latency.py --work $(OWN)/sample_latency/limit_4 \
	  --plusargs $(OWN_TESTS)/cases/sample_latency/limit_4.plusargs)
