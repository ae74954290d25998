# FBG correlation subsystem

LEVELS = fbg_fiber fbg_top
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all ci bench mutants coverage cases model fiber top placed early check-floorplan pictures signoff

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

# Full sign-off needs the routed levels, which this flow does not build yet
signoff:
	@echo "make signoff: the flow stops after placement; routing, GDS and the full sign-off run are not built yet"
	@exit 1

# Own checks: scan shift, four-state reset and sample latency
include tests/own_checks.mk
