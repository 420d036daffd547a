# Unit test of the Chase decoder, one run per TEST_PATTERNS value

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/chase/unit
PATTERNS ?= 8 16 24 32
THREADS ?= 3

RTL := $(wildcard $(ROOT)/rtl/ofec_chase*.v) $(wildcard $(ROOT)/rtl/ofec_gf_*.v)

.PHONY: all
.SECONDARY:

all: $(PATTERNS:%=run-%)

# Vectors for 8 patterns are the checked-in cases; other sizes come from the model
$(BUILD)/8/vectors.hex: $(ROOT)/tests/cases/chase/vectors.hex
	mkdir -p $(dir $@)
	cp $< $@

$(BUILD)/%/vectors.hex: $(wildcard $(ROOT)/model/*.py)
	mkdir -p $(BUILD)/$*/cases
	cd $(ROOT) && python3 -m model.gen_cases --test-patterns $* --out $(BUILD)/$*/cases
	cp $(BUILD)/$*/cases/chase/vectors.hex $@

$(BUILD)/%/Vchase_tb: chase_tb.sv $(RTL)
	mkdir -p $(BUILD)/$*
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal \
		-GTEST_PATTERNS=$* --top-module chase_tb \
		--Mdir $(BUILD)/$*/obj -o ../Vchase_tb chase_tb.sv $(RTL)

run-%: $(BUILD)/%/Vchase_tb $(BUILD)/%/vectors.hex
	cd $(BUILD)/$* && ./Vchase_tb +verilator+rand+reset+2 \
		+codewords=$$(sed -n 's|^// \([0-9]*\) codewords|\1|p' vectors.hex) | tee run.log
	grep -q '^PASS' $(BUILD)/$*/run.log
