# Open FEC decoder pipeline

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
BUILD := $(CURDIR)/build
JOBS ?= 4

include flow/flow.mk
include flow/ofec_decoder/top.mk
include flow/views.mk
include flow/scan_definitions.mk
include flow/bist_handoff.mk

.PHONY: all test model-test map-check cases cases-check unit-test bench bench-engine mutants early-top signoff

all: test

# Everything that CI runs
test:
	scripts/ci.sh

# Reference model
model-test:
	$(PYTHON) -m model.selftest

map-check:
	$(PYTHON) -m model.mapcheck
	for check in $$($(PYTHON) -m model.mapcheck --list); do \
	    status=0; $(PYTHON) -m model.mapcheck --break $$check >$(BUILD)/mapcheck-$$check.log || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL $$check" $(BUILD)/mapcheck-$$check.log; then \
	        echo "map check $$check did not fail on its broken map"; exit 1; \
	    fi; \
	    echo "map check $$check fails on its broken map, as it must"; \
	done

cases:
	$(PYTHON) -m model.gen_cases

cases-check:
	rm -rf $(BUILD)/cases-check
	$(PYTHON) -m model.gen_cases --out $(BUILD)/cases-check >/dev/null
	diff -r tests/cases $(BUILD)/cases-check

# Unit tests
unit-test:
	BUILD_DIR=$(BUILD)/unit tests/unit/bank/run.sh
	$(MAKE) -C tests/unit/chase run-8 BUILD=$(BUILD)/unit/chase
	$(MAKE) -C tests/unit/top BUILD=$(BUILD)/unit/top

# Testbench and mutants at both levels
bench:
	signoff run signoff/ofec_decoder.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench-top

bench-engine:
	signoff run signoff/ofec_engine.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench-engine

mutants:
	signoff run signoff/ofec_decoder.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/mutants-top
	signoff run signoff/ofec_engine.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/mutants-engine

# Constraints of the top on its synthesized netlist
ENGINE_BUILD ?= build/flow-engine

early-top: top-synth
	signoff run signoff/ofec_decoder.toml -D engine_build=$(ENGINE_BUILD) -D top_build=$(TOP_WORK) --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out $(BUILD)/signoff/early-top

# The project's own simulations: four-state RTL run, scan shift, memory BIST on gate-level
# engines and BIST power, each also on its broken input
.PHONY: sims sims-breaks
sims:
	$(MAKE) -C tests/gate all ENGINE_WORK=$(ENGINE_WORK) BUILD=$(BUILD)/sims
sims-breaks:
	$(MAKE) -C tests/gate breaks ENGINE_WORK=$(ENGINE_WORK) BUILD=$(BUILD)/sims

# Layout targets of each level, and their negative tests
LAYOUT_STAGE ?= 6_final
ENGINE_LAYOUT = $(if $(filter 6_final,$(LAYOUT_STAGE)),$(ENGINE_RELEASE),$(ENGINE_RESULTS))
TOP_LAYOUT = $(if $(filter 6_final,$(LAYOUT_STAGE)),$(TOP_RELEASE),$(TOP_RESULTS))
ENGINE_SCAN ?= $(ENGINE_WORK)/scan_figures.txt
LAYOUT_TARGETS = openroad -no_init -no_splash -threads 1 -exit scripts/layout_targets.tcl

.PHONY: engine-targets top-targets layout-targets-break
engine-targets:
	LAYOUT_ODB=$(ENGINE_LAYOUT)/$(LAYOUT_STAGE).odb LAYOUT_SCAN_OUT=$(ENGINE_SCAN) $(LAYOUT_TARGETS)

top-targets:
	LAYOUT_ODB=$(TOP_LAYOUT)/$(LAYOUT_STAGE).odb LAYOUT_ENGINE_SCAN=$(ENGINE_SCAN) $(LAYOUT_TARGETS)

layout-targets-break:
	mkdir -p $(BUILD)/layout-targets-break
	for test in engine:chain:scan_chains engine:slvt:slvt_share top:channel:channels top:missing:input; do \
	    IFS=: read level broken check <<<"$$test"; \
	    odb=$$([ $$level = engine ] && echo $(ENGINE_LAYOUT) || echo $(TOP_LAYOUT))/$(LAYOUT_STAGE).odb; \
	    [ $$broken = missing ] && odb=$(BUILD)/layout-targets-break/missing.odb; \
	    log=$(BUILD)/layout-targets-break/$$broken.log; \
	    status=0; LAYOUT_BREAK=$$([ $$broken = missing ] || echo $$broken) LAYOUT_ODB=$$odb \
	        LAYOUT_ENGINE_SCAN=$(ENGINE_SCAN) $(LAYOUT_TARGETS) >$$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q "^FAIL $$check:" $$log; then \
	        echo "layout targets did not fail $$check on the broken $$level ($$broken)"; exit 1; \
	    fi; \
	    echo "layout targets fail $$check on the broken $$level ($$broken), as they must"; \
	done

# Proof behind the scan exceptions of the top's constraints, on each level, and its negative test
SCAN_SELECT = openroad -no_init -no_splash -threads 1 -exit scripts/scan_select.tcl
SCAN_SELECT_ENGINE ?= $(ENGINE_LAYOUT)/$(LAYOUT_STAGE).odb
.PHONY: scan-select scan-select-break
scan-select:
	SCAN_SELECT_ODB=$(SCAN_SELECT_ENGINE) $(SCAN_SELECT)
	SCAN_SELECT_ODB=$(TOP_LAYOUT)/$(LAYOUT_STAGE).odb $(SCAN_SELECT)
scan-select-break:
	mkdir -p $(BUILD)
	status=0; SCAN_SELECT_BREAK=1 SCAN_SELECT_ODB=$(SCAN_SELECT_ENGINE) $(SCAN_SELECT) >$(BUILD)/scan-select-break.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL scan_select: SE of" $(BUILD)/scan-select-break.log; then \
	    echo "the scan select proof passed a flop whose SE is not scan_en"; exit 1; \
	fi; \
	echo "the scan select proof fails on a flop whose SE is not scan_en, as it must"

# Flat timing of the top with six engines, and its negative test
FLAT_STAGE ?= 6_final
FLAT_TOP = $(if $(filter 6_final,$(FLAT_STAGE)),$(TOP_RELEASE),$(TOP_RESULTS))
FLAT_TIMING = scripts/flat_timing.sh --top-netlist $(FLAT_TOP)/$(FLAT_STAGE).v --top-spef $(FLAT_TOP)/$(FLAT_STAGE).spef \
    --engine-netlist $(ENGINE_RELEASE)/$(FLAT_STAGE).v --engine-spef $(ENGINE_RELEASE)/$(FLAT_STAGE).spef

.PHONY: flat-timing flat-timing-break
flat-timing:
	$(FLAT_TIMING) --out $(BUILD)/flat-timing

flat-timing-break:
	status=0; $(FLAT_TIMING) --break --modes func --corners SS --out $(BUILD)/flat-timing-break \
	    >$(BUILD)/flat-timing-break.log || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "FAIL parasitics/func/SS: 100 or more" $(BUILD)/flat-timing-break.log; then \
	    echo "flat timing did not fail on a cut engine SPEF"; exit 1; \
	fi; \
	echo "flat timing fails on a cut engine SPEF, as it must"

# Every level from a clean checkout, then the sign-off command and the project's own checks
.PHONY: print-top-results print-top-release print-engine-release
print-top-results:
	@echo $(TOP_RESULTS)
print-top-release:
	@echo $(TOP_RELEASE)
print-engine-release:
	@echo $(ENGINE_RELEASE)

signoff:
	JOBS=$(JOBS) scripts/signoff.sh
