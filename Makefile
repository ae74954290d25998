# FBG correlation subsystem

LEVELS = fbg_fiber fbg_top
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all ci bench mutants coverage cases model fiber top placed early check-floorplan pictures fiber-routed signoff

all: placed

# Continuous integration, as .ci/run calls it
ci:
	tests/ci.sh

# Testbenches and mutants at both levels
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level-bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level-mutants || exit 1; \
	done

coverage:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage --out build/signoff/$$level-coverage || exit 1; \
	done

# Reference model self-tests and the generated test cases
model:
	python3 model/fiber_model.py
	python3 model/acquisition_model.py

cases:
	python3 tests/gen_fiber_cases.py
	python3 tests/gen_top_cases.py

# Physical flow through placement
fiber:
	$(FLOW) LEVEL=fbg_fiber placed views

top: fiber
	$(FLOW) LEVEL=fbg_top placed

placed: top

# Early sign-off runs on the placed partition and the top's netlist
early: fiber
	$(FLOW) LEVEL=fbg_top synth
	signoff run signoff/fbg_fiber.toml --early build/fbg_fiber/placed.odb --out build/signoff/fbg_fiber.early
	signoff run signoff/fbg_top.toml --early build/fbg_top/synth.v --out build/signoff/fbg_top.early

check-floorplan: top
	$(FLOW) LEVEL=fbg_fiber check-floorplan
	$(FLOW) LEVEL=fbg_top check-floorplan
	$(FLOW) LEVEL=fbg_fiber check-floorplan-bad

pictures: top
	$(FLOW) LEVEL=fbg_fiber picture
	$(FLOW) LEVEL=fbg_top picture

# Partition to GDS
fiber-routed:
	$(FLOW) LEVEL=fbg_fiber gds

# Every level to GDS, the sign-off command and the own checks. Each step runs
# even when an earlier one fails, and the target fails if any did. The top is
# not routed yet, so the target ends by failing on it.
signoff:
	-$(FLOW) LEVEL=fbg_fiber gds
	-signoff run signoff/fbg_fiber.toml --out build/signoff/fbg_fiber
	-$(FLOW) LEVEL=fbg_fiber check-clock CLOCK_DB=$(CURDIR)/build/fbg_fiber/final.odb
	-$(MAKE) --no-print-directory scan-shift reset-xcheck sample-latency
	@echo "make signoff: fbg_top has no clock tree, routing or GDS yet, so its sign-off run and flat timing are not made"
	@exit 1

# Own checks: scan shift, four-state reset and sample latency
include tests/own_checks.mk
