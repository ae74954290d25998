# FBG correlation subsystem

LEVELS = fbg_fiber fbg_top
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all ci bench mutants coverage cases model fiber top placed early check-floorplan pictures fiber-routed \
  routed handoff handoff-eco signoff signoff-steps eco-sources eco eco-assembly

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
	python3 tests/gen_fiber_eco_cases.py
	python3 tests/gen_top_cases.py
	python3 tests/gen_top_eco_cases.py

# Physical flow: the partition to GDS with its views, the top through placement
fiber:
	$(FLOW) LEVEL=fbg_fiber gds views

top: fiber
	$(FLOW) LEVEL=fbg_top placed

placed: top

# Early sign-off runs on the placed partition and the top's netlist
early:
	$(FLOW) LEVEL=fbg_fiber placed early-views
	$(FLOW) LEVEL=fbg_top synth FIBER_VIEWS=$(CURDIR)/build/fbg_fiber/early
	signoff run signoff/fbg_fiber.toml --early build/fbg_fiber/placed.odb --out build/signoff/fbg_fiber.early
	signoff run signoff/fbg_top.toml --early build/fbg_top/synth.v --out build/signoff/fbg_top.early

check-floorplan: top
	$(FLOW) LEVEL=fbg_fiber check-floorplan
	$(FLOW) LEVEL=fbg_top check-floorplan
	$(FLOW) LEVEL=fbg_fiber check-floorplan-bad

pictures: top
	$(FLOW) LEVEL=fbg_fiber picture
	$(FLOW) LEVEL=fbg_top picture
	$(FLOW) LEVEL=fbg_fiber picture PICTURE_STAGE=final
	$(FLOW) LEVEL=fbg_top picture PICTURE_STAGE=final

# Partition to GDS
fiber-routed:
	$(FLOW) LEVEL=fbg_fiber gds

# Both levels to GDS with their views
routed:
	$(FLOW) LEVEL=fbg_fiber gds views
	$(FLOW) LEVEL=fbg_top gds views

# Hand-off views of both levels in one folder each. The SPEFs are those of
# each level's sign-off run, with the corner's maximum or minimum RC.
# After the ECO, the partition's views come from build/fbg_fiber_eco and its
# sign-off run, and the top's GDS is the one streamed with them.
HANDOFF = build/handoff
# Arguments: folder, level, folder of its GDS and views, of its netlist, and its sign-off run.
define handoff_level
	@out=$(1)/$(2); mkdir -p $$out && \
	cp $(3)/final.gds $$out/$(2).gds && cp $(4)/final.v $$out/$(2).v && \
	cp $(3)/$(2).lef $(3)/$(2)_slow.lib $(3)/$(2)_typ.lib $(3)/$(2)_fast.lib $$out/ && \
	cp $(5)/parasitics/slow_1p08V_125C.spef $$out/$(2)_slow.spef && \
	cp $(5)/parasitics/typ_1p20V_25C.spef $$out/$(2)_typ.spef && \
	cp $(5)/parasitics/fast_1p32V_m40C.spef $$out/$(2)_fast.spef && \
	cp constraints/$(2)_func.sdc constraints/$(2)_shift.sdc $$out/
endef

handoff:
	$(call handoff_level,$(HANDOFF)/frozen,fbg_fiber,build/fbg_fiber,build/fbg_fiber,build/signoff/fbg_fiber)
	$(call handoff_level,$(HANDOFF)/frozen,fbg_top,build/fbg_top,build/fbg_top,build/signoff/fbg_top)
	@ls $(HANDOFF)/frozen/*

handoff-eco:
	$(call handoff_level,$(HANDOFF)/eco,fbg_fiber,build/fbg_fiber_eco,build/fbg_fiber_eco,build/signoff/fbg_fiber_eco)
	$(call handoff_level,$(HANDOFF)/eco,fbg_top,build/fbg_top_eco,build/fbg_top,build/signoff/fbg_top_eco)
	@ls $(HANDOFF)/eco/*

# Every level to GDS, the sign-off command at both levels and the own checks.
# The steps run side by side where their inputs allow, SIGNOFF_JOBS at a time,
# each one's output shown when it ends. Each step runs even when another
# fails, and the target fails at the end if any did. The sign-off runs of the
# top are the memory-heavy steps (over 18 GB each at their peak), so the one
# with the ECO waits for the frozen one.
# Steps off the longest chain (fiber, top, top sign-off) run at a lower
# priority. Each step's own make runs serially, so thread counts stay pinned.
SIGNOFF_FAILED = build/signoff/failed
SIGNOFF_JOBS ?= 6
STEP = build/signoff/steps
SERIAL = $(MAKE) --no-print-directory -j1
SFLOW = $(SERIAL) -f flow/Makefile
LOW = nice -n 10
# A step: what it is, then its command
step = @echo "== make signoff: $(1), $$(date -u +%H:%M) to"; $(2) || echo "$(1)" >> $(SIGNOFF_FAILED); \
  date -u +%H:%M; touch $@

signoff:
	@mkdir -p build/signoff
	@rm -rf $(SIGNOFF_FAILED) $(STEP)
	@mkdir -p $(STEP)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -Otarget signoff-steps
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff: every step passed"

signoff-steps: $(addprefix $(STEP)/,fiber fiber-signoff top-sources top top-signoff handoff fiber-clock \
  top-clock scan-shift reset-xcheck sample-latency check-layout check-antenna flat-timing ir-sum bist-timing \
  eco fiber-eco-signoff eco-assembly top-eco-signoff handoff-eco eco-top-unchanged eco-clock eco-scan-shift \
  eco-layout eco-antenna eco-flat-timing eco-ir-sum eco-bist-timing)

# The frozen levels
$(STEP)/fiber:
	$(call step,fbg_fiber to GDS and views,$(SFLOW) LEVEL=fbg_fiber gds views)
$(STEP)/fiber-signoff: $(STEP)/fiber
	$(call step,fbg_fiber sign-off,$(LOW) signoff run signoff/fbg_fiber.toml --out build/signoff/fbg_fiber)
$(STEP)/top-sources: $(STEP)/fiber
	$(call step,fbg_top supply feed points,$(SFLOW) LEVEL=fbg_top sources)
$(STEP)/top: $(STEP)/top-sources
	$(call step,fbg_top to GDS and views,$(SFLOW) LEVEL=fbg_top gds views)
$(STEP)/top-signoff: $(STEP)/top
	$(call step,fbg_top sign-off,signoff run signoff/fbg_top.toml --out build/signoff/fbg_top)
$(STEP)/handoff: $(STEP)/fiber-signoff $(STEP)/top-signoff
	$(call step,hand-off views,$(SERIAL) handoff)
$(STEP)/fiber-clock: $(STEP)/fiber
	$(call step,fbg_fiber clock tree,$(LOW) $(SFLOW) LEVEL=fbg_fiber check-clock CLOCK_DB=$(CURDIR)/build/fbg_fiber/final.odb)
$(STEP)/top-clock: $(STEP)/top
	$(call step,fbg_top clock tree,$(LOW) $(SFLOW) LEVEL=fbg_top check-clock CLOCK_DB=$(CURDIR)/build/fbg_top/final.odb)
$(STEP)/scan-shift: $(STEP)/fiber $(STEP)/top
	$(call step,scan shift,$(LOW) $(SERIAL) scan-shift)
$(STEP)/reset-xcheck:
	$(call step,four-state reset,$(LOW) $(SERIAL) reset-xcheck)
$(STEP)/sample-latency:
	$(call step,sample latency,$(LOW) $(SERIAL) sample-latency)
$(STEP)/check-layout: $(STEP)/fiber $(STEP)/top
	$(call step,layout checks,$(LOW) $(SERIAL) check-layout)
$(STEP)/check-antenna: $(STEP)/fiber $(STEP)/top
	$(call step,strict antenna ratios,$(LOW) $(SERIAL) check-antenna)
$(STEP)/flat-timing: $(STEP)/fiber-signoff $(STEP)/top-signoff
	$(call step,flat timing,$(LOW) $(SERIAL) flat-timing)
$(STEP)/ir-sum: $(STEP)/fiber-signoff $(STEP)/top-signoff
	$(call step,IR drop of both levels,$(LOW) $(SERIAL) ir-sum)
$(STEP)/bist-timing: $(STEP)/fiber $(STEP)/top
	$(call step,BIST timing,$(LOW) $(SERIAL) bist-timing bist-timing-top)

# The partition's edge-lag ECO, and the assembly with it
$(STEP)/eco: $(STEP)/fiber
	$(call step,fbg_fiber edge-lag ECO,$(LOW) $(SERIAL) eco)
$(STEP)/fiber-eco-signoff: $(STEP)/eco
	$(call step,fbg_fiber_eco sign-off,$(LOW) signoff run signoff/fbg_fiber_eco.toml --out build/signoff/fbg_fiber_eco)
$(STEP)/eco-assembly: $(STEP)/eco $(STEP)/top
	$(call step,assembly with the ECO,$(SERIAL) eco-assembly)
$(STEP)/top-eco-signoff: $(STEP)/eco-assembly | $(STEP)/top-signoff
	$(call step,fbg_top_eco sign-off,signoff run signoff/fbg_top_eco.toml --out build/signoff/fbg_top_eco)
$(STEP)/handoff-eco: $(STEP)/fiber-eco-signoff $(STEP)/top-eco-signoff
	$(call step,hand-off views after the ECO,$(SERIAL) handoff-eco)
$(STEP)/eco-top-unchanged: $(STEP)/eco-assembly
	$(call step,ECO top database unchanged,$(SERIAL) eco-top-unchanged)
$(STEP)/eco-clock: $(STEP)/eco
	$(call step,ECO clock tree,$(LOW) $(SERIAL) eco-clock)
$(STEP)/eco-scan-shift: $(STEP)/eco $(STEP)/top
	$(call step,ECO scan shift,$(LOW) $(SERIAL) eco-scan-shift)
$(STEP)/eco-layout: $(STEP)/eco-assembly
	$(call step,ECO layout checks,$(LOW) $(SERIAL) eco-layout)
$(STEP)/eco-antenna: $(STEP)/eco-assembly
	$(call step,ECO strict antenna ratios,$(LOW) $(SERIAL) eco-antenna)
$(STEP)/eco-flat-timing: $(STEP)/fiber-eco-signoff $(STEP)/top-eco-signoff
	$(call step,ECO flat timing,$(LOW) $(SERIAL) eco-flat-timing)
$(STEP)/eco-ir-sum: $(STEP)/fiber-eco-signoff $(STEP)/top-eco-signoff
	$(call step,ECO IR drop of both levels,$(LOW) $(SERIAL) eco-ir-sum)
$(STEP)/eco-bist-timing: $(STEP)/eco $(STEP)/top
	$(call step,ECO BIST timing,$(LOW) $(SERIAL) eco-bist-timing)

# Own checks: scan shift, four-state reset, sample latency, layout geometry,
# antenna ratios, flat timing, IR drop of both levels and BIST timing
include tests/own_checks.mk
include tests/layout_checks.mk
include tests/antenna_checks.mk
include tests/flat_timing.mk
include tests/bist_timing.mk
include tests/eco_checks.mk

# Partition sources after the edge-lag ECO, rtl/ and tb/ copied and patched.
# A checksum of rtl/, tb/ and the patch is kept beside the copy, and the copy
# is redone when it changes. File dates are not compared because every
# checkout and copy resets them.
ECO_PATCH = eco/edge_lag.patch
ECO_SRC = build/eco/src

eco-sources:
	@[ -f $(ECO_PATCH) ] || { echo "eco-sources: $(ECO_PATCH) is missing"; exit 1; }; \
	sum=$$(find rtl tb $(ECO_PATCH) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO_SRC) ] && [ "$$(cat $(ECO_SRC).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco-sources: $(ECO_SRC) is up to date"; \
	else \
	  echo "eco-sources: copying rtl/ and tb/ to $(ECO_SRC) and applying $(ECO_PATCH)"; \
	  rm -rf $(ECO_SRC) $(ECO_SRC).sha256 && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) || \
	    { echo "eco-sources: copy or patch failed"; rm -rf $(ECO_SRC); exit 1; }; \
	  echo "$$sum" > $(ECO_SRC).sha256; \
	fi

# The partition after the edge-lag ECO, from the signed-off partition's
# database, with its netlist, GDS and views in build/fbg_fiber_eco/, and the
# top's unchanged layout streamed with it in build/fbg_top_eco/
eco: eco-sources
	$(FLOW) LEVEL=fbg_fiber gds views
	$(FLOW) LEVEL=fbg_fiber_eco synth gds views

eco-assembly: eco
	$(FLOW) LEVEL=fbg_top gds views eco-assembly-gds eco-assembly-views
