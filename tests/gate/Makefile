# Four-state, scan shift, memory BIST and BIST power simulations

SHELL := /bin/bash
ROOT := $(realpath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build/sims
PYTHON ?= python3

# Netlists come from the databases: the engine's placed one until it is routed (6_final), and
# the top's, when TOP_ODB is given, for the BIST run and scan-top
ENGINE_WORK ?= $(ROOT)/build/flow-engine
ENGINE_STAGE ?= 3_place
ENGINE_ODB ?= $(ENGINE_WORK)/results/asap7/ofec_engine/base/$(ENGINE_STAGE).odb
ENGINE_NETLIST := $(BUILD)/netlists/ofec_engine_$(ENGINE_STAGE).v
TOP_ODB ?=
TOP_NETLIST := $(if $(TOP_ODB),$(BUILD)/netlists/ofec_decoder_$(basename $(notdir $(TOP_ODB))).v)

.PHONY: all breaks four-state four-state-break scan scan-break scan-top scan-top-break bist bist-break power power-logic \
	power-break netlists

all: four-state scan bist power

breaks: four-state-break scan-break bist-break power-break

# Netlists from the databases
netlists: $(ENGINE_NETLIST) $(TOP_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_ODB)
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -threads 1 -exit write_netlist.tcl >$@.log 2>&1

ifneq ($(TOP_ODB),)
$(TOP_NETLIST): $(TOP_ODB)
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -threads 1 -exit write_netlist.tcl >$@.log 2>&1
endif

# Four-state RTL run
four-state:
	$(PYTHON) four_state.py --build $(BUILD)/four_state

# Scan shift through the engine's chains, and through the column's when TOP_ODB is given. The
# column's run also checks the block's scan chain definitions against its netlist.
SCAN_DEFINITIONS ?= $(ROOT)/build/scan_definitions
SCAN_TOP = $(PYTHON) scan_shift.py $(TOP_NETLIST) $(ENGINE_NETLIST) --top ofec_decoder --simulator verilator \
    --chain-file $(SCAN_DEFINITIONS)/ofec_decoder_scan_chains.txt --scan-def $(SCAN_DEFINITIONS)/ofec_decoder_scan_chains.def \
    --build $(BUILD)/scan_top

scan: $(ENGINE_NETLIST)
	$(PYTHON) scan_shift.py $(ENGINE_NETLIST) --top ofec_engine --build $(BUILD)/scan_engine

scan-top: $(ENGINE_NETLIST) $(TOP_NETLIST)
	test -n "$(TOP_ODB)" || { echo "scan-top needs TOP_ODB"; exit 1; }
	$(SCAN_TOP)

# Memory BIST through the TAP on gate-level engines
bist: $(ENGINE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) bist.py --engine-netlist $(ENGINE_NETLIST) $(if $(TOP_NETLIST),--top-netlist $(TOP_NETLIST)) \
	    --build $(BUILD)/bist

# Bank activity of the BIST pass against the workload, and with power-logic the engine's power
# at TT from gate-level replays (about five minutes more)
power:
	$(PYTHON) power.py --build $(BUILD)/power

power-logic:
	$(PYTHON) power.py --logic $(ENGINE_ODB) --build $(BUILD)/power

# Each check on its broken input, where it must fail
expect_failure = status=0; $(1) >$(2) 2>&1 || status=$$?; cat $(2); \
	if [ $$status -ne 1 ] || ! grep -q "$(3)" $(2); then \
	    echo "$(4) did not fail on its broken input"; exit 1; \
	fi; \
	echo "$(4) fails on its broken input, as it must"

four-state-break:
	mkdir -p $(BUILD)/four_state
	@$(call expect_failure,$(PYTHON) four_state.py --break --build $(BUILD)/four_state,$(BUILD)/four_state/break.log,^FOUR-STATE FAIL: .* dm_ready is x,four-state)

scan-break: $(ENGINE_NETLIST)
	mkdir -p $(BUILD)/scan_cut $(BUILD)/scan_remove
	@$(call expect_failure,$(PYTHON) scan_shift.py $(ENGINE_NETLIST) --top ofec_engine --break cut --build $(BUILD)/scan_cut,$(BUILD)/scan_cut/break.log,^SCAN-SHIFT FAIL: .*pattern did not come out,scan shift with a cut link)
	@$(call expect_failure,$(PYTHON) scan_shift.py $(ENGINE_NETLIST) --top ofec_engine --break remove --build $(BUILD)/scan_remove,$(BUILD)/scan_remove/break.log,^SCAN-SHIFT FAIL: .*pattern did not come out,scan shift with a removed flop)

# The broken definitions have two flops swapped in one chain and one flop left out of another. The run
# shares scan-top's build folder to reuse its Verilator model, so the two must not run at once.
scan-top-break: $(ENGINE_NETLIST) $(TOP_NETLIST)
	test -n "$(TOP_ODB)" || { echo "scan-top-break needs TOP_ODB"; exit 1; }
	mkdir -p $(BUILD)/scan_top
	@$(call expect_failure,$(SCAN_TOP) --break-definitions,$(BUILD)/scan_top/definitions-break.log,^SCAN-SHIFT FAIL: .*(chain file): element .* in the definitions,scan shift with swapped flops in the definitions)
	@for failure in "(DEF): element .* in the definitions" "(chain file): length [0-9]* in the definitions" \
	    "(DEF): length [0-9]* in the definitions" "pattern out, not after the defined length"; do \
	    grep -q "$$failure" $(BUILD)/scan_top/definitions-break.log || { echo "scan shift did not report '$$failure'"; exit 1; }; \
	done
	@echo "scan shift reports the left-out flop in both definitions and in the shifted length, as it must"

bist-break: $(ENGINE_NETLIST) $(TOP_NETLIST)
	mkdir -p $(BUILD)/bist
	@$(call expect_failure,$(PYTHON) bist.py --break hidden --engine-netlist $(ENGINE_NETLIST) $(if $(TOP_NETLIST),--top-netlist $(TOP_NETLIST)) --build $(BUILD)/bist,$(BUILD)/bist/break.log,^BIST FAIL: .*expected 00002,memory BIST with a stuck cell in its clean case)
	@$(call expect_failure,$(PYTHON) bist.py --break row --engine-netlist $(ENGINE_NETLIST) $(if $(TOP_NETLIST),--top-netlist $(TOP_NETLIST)) --build $(BUILD)/bist,$(BUILD)/bist/break-row.log,^BIST FAIL: .*status 0d5d6 .*expected 0d9d6,memory BIST with its report checked against the wrong row)

power-break:
	mkdir -p $(BUILD)/power
	@$(call expect_failure,$(PYTHON) power.py --break --build $(BUILD)/power,$(BUILD)/power/break.log,^failure: BIST draws .* not less than,BIST power)
