# Antenna ratios with a strict copy of the kit's deck

ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_OUT ?= $(ANTENNA_ROOT)/build/antenna
ANTENNA_CASES := $(ANTENNA_ROOT)/tests/cases/antenna
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_THREADS ?= 4
ANTENNA_CHECK = $(ANTENNA_PYTHON) $(ANTENNA_ROOT)/tests/check_antenna.py --threads $(ANTENNA_THREADS)

# Final GDS of both levels
ANTENNA_FIBER_GDS ?= $(ANTENNA_ROOT)/build/fbg_fiber/final.gds
ANTENNA_TOP_GDS ?= $(ANTENNA_ROOT)/build/fbg_top/final.gds

.PHONY: check-antenna check-antenna-bad

# Run one level, show its progress and note a failure
# Arguments: level, GDS.
define antenna_run
	@mkdir -p $(ANTENNA_OUT)/$(1)
	@echo "== strict antenna check, $(1)"
	@{ $(ANTENNA_CHECK) --gds $(2) --top $(1) --out $(ANTENNA_OUT)/$(1); echo $$? > $(ANTENNA_OUT)/$(1)/status; } 2>&1 \
	  | tee $(ANTENNA_OUT)/$(1).log
	@status=$$(cat $(ANTENNA_OUT)/$(1)/status); if [ "$$status" != 0 ]; then \
	  echo "$(1) failed with exit status $$status (see $(ANTENNA_OUT)/$(1).log)"; echo $(1) >> $(ANTENNA_OUT)/failed; fi
endef

# Run a check that must stop unchecked with exit status 2 and print the expected text
# Arguments: log, expected text, command.
define antenna_must_stop
	@mkdir -p $(dir $(1))
	@echo "== $(notdir $(basename $(1))), which must stop unchecked"
	@$(3) > $(1) 2>&1; status=$$?; grep "^MISS" $(1) | head -8; tail -1 $(1); \
	if [ $$status -ne 2 ]; then echo "FAIL: exit status $$status on the bad input, expected 2 (see $(1))"; exit 1; fi; \
	grep -qF -- "$(2)" $(1) || { echo "FAIL: no '$(2)' in $(1)"; exit 1; }; \
	echo "PASS: the check stopped on its bad input as expected"
endef

# Both levels. The top takes over half an hour.
check-antenna:
	@mkdir -p $(ANTENNA_OUT)
	@rm -f $(ANTENNA_OUT)/failed
	$(call antenna_run,fbg_fiber,$(ANTENNA_FIBER_GDS))
	$(call antenna_run,fbg_top,$(ANTENNA_TOP_GDS))
	@if [ -f $(ANTENNA_OUT)/failed ]; then echo "check-antenna: failed: $$(tr '\n' ' ' < $(ANTENNA_OUT)/failed)"; exit 1; fi
	@echo "check-antenna: pass"

# An inverter with a plate on its input, the same inverter with a Metal1
# plate and a driver that joins its input only on Metal2, a missing GDS, a
# file that klayout cannot read, a deck that the edits no longer fit, and the
# inverter alone, which must pass. The kit's own deck passes the driven case
# because it takes the driver's drains as a diode on every layer. Bad inputs
# use must_fail from own_checks.mk, which the Makefile includes first.
ANTENNA_BAD = $(ANTENNA_OUT)/bad

ANTENNA_CASE_clean = --clean
ANTENNA_CASE_driven = --driven-above

$(ANTENNA_BAD)/plate.gds $(ANTENNA_BAD)/driven.gds $(ANTENNA_BAD)/clean.gds: $(ANTENNA_BAD)/%.gds: \
  $(ANTENNA_CASES)/plate_case.py
	@mkdir -p $(ANTENNA_BAD)
	$(ANTENNA_PYTHON) $< --out $@ --top antenna_$* $(ANTENNA_CASE_$*)

# The kit's deck with its diode flag written differently
$(ANTENNA_BAD)/changed_deck/antenna.drc:
	@mkdir -p $(dir $@)
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc > $@

check-antenna-bad: $(ANTENNA_BAD)/plate.gds $(ANTENNA_BAD)/driven.gds $(ANTENNA_BAD)/clean.gds \
  $(ANTENNA_BAD)/changed_deck/antenna.drc
	@printf 'not a layout\n' > $(ANTENNA_BAD)/unreadable.gds
	$(call must_fail,$(ANTENNA_BAD)/plate.log,MISS: Ant.b_Metal1: 2 markers,\
	  $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/plate.gds --top antenna_plate --out $(ANTENNA_BAD)/plate)
	$(call must_fail,$(ANTENNA_BAD)/driven.log,MISS: Ant.b_Metal2: 2 markers,\
	  $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/driven.gds --top antenna_driven --out $(ANTENNA_BAD)/driven)
	$(call antenna_must_stop,$(ANTENNA_BAD)/missing.log,MISS: GDS $(ANTENNA_BAD)/missing.gds is missing,\
	  $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/missing.gds --top antenna_plate --out $(ANTENNA_BAD)/missing)
	$(call antenna_must_stop,$(ANTENNA_BAD)/unreadable.log,MISS: klayout stopped with exit status 1,\
	  $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/unreadable.gds --top antenna_plate --out $(ANTENNA_BAD)/unreadable)
	$(call antenna_must_stop,$(ANTENNA_BAD)/changed_deck.log,MISS: deck edit did not apply: diode flag,\
	  $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/plate.gds --top antenna_plate --out $(ANTENNA_BAD)/changed_deck \
	  --kit-deck $(ANTENNA_BAD)/changed_deck/antenna.drc)
	@echo "== clean, which must pass"
	@$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/clean.gds --top antenna_clean --out $(ANTENNA_BAD)/clean \
	  > $(ANTENNA_BAD)/clean.log 2>&1; status=$$?; tail -1 $(ANTENNA_BAD)/clean.log; \
	  [ $$status -eq 0 ] || { echo "FAIL: exit status $$status on the inverter alone, expected 0"; exit 1; }
