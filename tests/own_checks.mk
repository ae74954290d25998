# Scan shift, four-state reset and sample latency checks

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN := $(OWN_ROOT)/build/own
OWN_TESTS := $(OWN_ROOT)/tests
OWN_FLOW = $(MAKE) --no-print-directory -C $(OWN_ROOT) -f flow/Makefile
OWN_COMMA := ,

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad sample-latency sample-latency-bad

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

# Netlists of those databases
$(OWN)/fbg_fiber.v: $(OWN_ROOT)/build/fbg_fiber/final.odb $(OWN_TESTS)/scan_shift.tcl
	@mkdir -p $(OWN)
	SCAN_DB=$< SCAN_NETLIST=$@.tmp openroad -exit -no_init -no_splash -threads 1 $(OWN_TESTS)/scan_shift.tcl \
	  > $(OWN)/fbg_fiber_netlist.log 2>&1 || (tail -20 $(OWN)/fbg_fiber_netlist.log; exit 1)
	mv $@.tmp $@
$(OWN)/fbg_top.v: $(OWN_ROOT)/build/fbg_top/final.odb $(OWN_TESTS)/scan_shift.tcl
	@mkdir -p $(OWN)
	SCAN_DB=$< SCAN_NETLIST=$@.tmp openroad -exit -no_init -no_splash -threads 1 $(OWN_TESTS)/scan_shift.tcl \
	  > $(OWN)/fbg_top_netlist.log 2>&1 || (tail -20 $(OWN)/fbg_top_netlist.log; exit 1)
	mv $@.tmp $@

# Scan shift through every chain of both levels. The partitions are black
# boxes at the top, so the top shifts its own chains 0 to 3.
scan-shift: $(OWN)/fbg_fiber.v $(OWN)/fbg_top.v
	python3 $(OWN_TESTS)/scan_shift.py --level fbg_fiber --netlist $(OWN)/fbg_fiber.v --work $(OWN)/scan_shift/fbg_fiber
	python3 $(OWN_TESTS)/scan_shift.py --level fbg_top --netlist $(OWN)/fbg_top.v --blackbox $(OWN)/fbg_fiber.v \
	  --work $(OWN)/scan_shift/fbg_top

# The partition's netlist with two SCD connections swapped between chains,
# with one cut, and with one scan enable tied low
SCAN_BAD = $(OWN)/scan_shift/bad
$(SCAN_BAD)/fbg_fiber_%.v: $(OWN)/fbg_fiber.v $(OWN_TESTS)/cases/scan_shift/fbg_fiber_%.json $(OWN_TESTS)/scan_shift.py
	python3 $(OWN_TESTS)/scan_shift.py --level fbg_fiber --netlist $< --work $(SCAN_BAD) \
	  --break-case $(OWN_TESTS)/cases/scan_shift/fbg_fiber_$*.json --out $@

scan-shift-bad: $(SCAN_BAD)/fbg_fiber_swap.v $(SCAN_BAD)/fbg_fiber_cut.v $(SCAN_BAD)/fbg_fiber_enable.v
	$(call must_fail,$(SCAN_BAD)/swap.log,MISS: chain 1 ends at scan_out[2],\
	  python3 $(OWN_TESTS)/scan_shift.py --level fbg_fiber --netlist $(SCAN_BAD)/fbg_fiber_swap.v --work $(SCAN_BAD)/swap)
	$(call must_fail,$(SCAN_BAD)/cut.log,MISS: chain 2 is broken after flop 599,\
	  python3 $(OWN_TESTS)/scan_shift.py --level fbg_fiber --netlist $(SCAN_BAD)/fbg_fiber_cut.v --work $(SCAN_BAD)/cut)
	$(call must_fail,$(SCAN_BAD)/enable.log,bits differ from scan_in delayed by its 1083 flops,\
	  python3 $(OWN_TESTS)/scan_shift.py --level fbg_fiber --netlist $(SCAN_BAD)/fbg_fiber_enable.v --work $(SCAN_BAD)/enable)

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
