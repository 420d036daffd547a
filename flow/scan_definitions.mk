# Scan chain definitions of the block, included from the top Makefile

SCAN_DEFINITIONS_OUT ?= $(BUILD)/scan_definitions
SCAN_DEFINITIONS_TOP_ODB ?= $(TOP_RELEASE)/6_final.odb
SCAN_DEFINITIONS_ENGINE_ODB ?= $(ENGINE_RELEASE)/6_final.odb
SCAN_DEFINITIONS = openroad -python -no_init -no_splash -threads 1 -exit flow/ofec_decoder/scan_definitions.py \
    --top-odb $(SCAN_DEFINITIONS_TOP_ODB) --engine-odb $(SCAN_DEFINITIONS_ENGINE_ODB) \
    --engine-chains $(ENGINE_VIEWS)/ofec_engine_scan_chains.txt

# Chain file and DEF SCANCHAINS section, from the chains that top-scan-chains and top-engine-chains traced
.PHONY: scan-definitions scan-definitions-check scan-definitions-break
scan-definitions:
	$(SCAN_DEFINITIONS) --top-chains $(TOP_RELEASE)/scan_chains.txt --out $(SCAN_DEFINITIONS_OUT)

# Scan shift of the final netlists, which holds the definitions to the netlist
SCAN_DEFINITIONS_SIMS = $(MAKE) --no-print-directory -C tests/gate ENGINE_STAGE=6_final \
    ENGINE_ODB=$(SCAN_DEFINITIONS_ENGINE_ODB) TOP_ODB=$(SCAN_DEFINITIONS_TOP_ODB) \
    SCAN_DEFINITIONS=$(SCAN_DEFINITIONS_OUT) BUILD=$(BUILD)/sims
scan-definitions-check: scan-definitions
	$(SCAN_DEFINITIONS_SIMS) scan-top

# The generator must refuse a traced chain file with two cells swapped, and the scan shift must fail
# on definitions with two flops swapped and one left out.
scan-definitions-break: scan-definitions
	mkdir -p $(BUILD)/scan_definitions_break
	awk 'NR == 1 { cell = $$3; $$3 = $$4; $$4 = cell } { print }' $(TOP_RELEASE)/scan_chains.txt \
	    >$(BUILD)/scan_definitions_break/scan_chains.txt
	status=0; $(SCAN_DEFINITIONS) --top-chains $(BUILD)/scan_definitions_break/scan_chains.txt \
	    --out $(BUILD)/scan_definitions_break >$(BUILD)/scan_definitions_break/generator.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^SCAN-DEFINITIONS FAIL: chain 0 differs from the top's traced" \
	    $(BUILD)/scan_definitions_break/generator.log; then \
	    echo "the definitions were written from a traced chain file with two cells swapped"; exit 1; \
	fi
	echo "the generator refuses a traced chain file with two cells swapped, as it must"
	$(SCAN_DEFINITIONS_SIMS) scan-top-break
