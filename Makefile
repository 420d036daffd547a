# Open FEC decoder pipeline

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
BUILD := $(CURDIR)/build
JOBS ?= 4

include flow/flow.mk
include flow/ofec_decoder/top.mk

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
	signoff run signoff/ofec_decoder.toml -D engine_build=$(ENGINE_BUILD) --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out $(BUILD)/signoff/early-top

# Every level from a clean checkout, then the sign-off command on each
signoff:
	$(ENGINE_ORFS) finish
	$(MAKE) engine-abstract ENGINE_ABSTRACT_SOURCE=6_final
	$(TOP_ORFS) finish
	signoff run signoff/ofec_engine.toml -j $(JOBS) --out $(BUILD)/signoff/ofec_engine
	signoff run signoff/ofec_decoder.toml -j $(JOBS) --out $(BUILD)/signoff/ofec_decoder
