# Physical flow of the top, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(CURDIR)/build/flow-top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ofec_decoder/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/ofec_decoder/base
ENGINE_VIEWS ?= $(ENGINE_ABSTRACT_DIR)
TOP_ENGINE_LEF = $(TOP_WORK)/engine/ofec_engine.lef
# Results repeat exactly only at a fixed thread count
TOP_CORES ?= 8
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ofec_decoder/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
    ENGINE_VIEWS=$(ENGINE_VIEWS) ENGINE_LEF=$(TOP_ENGINE_LEF)

# Routing copy of the engine view, whose M6 obstruction the floorplan replaces, with the supply pins
# stated as segments under the top's M7 straps. The phases are the straps' centres from an engine's
# origin (um): the engines stand at x = 21.168 um, and the grid puts M7 VDD straps at 4.43 um and
# VSS straps at 1.73 um from the die's edge, every 5.4 um. The grid step checks every segment.
TOP_ENGINE_STRAPS ?= VDD=4.862 VSS=2.162
$(TOP_ENGINE_LEF): $(ENGINE_VIEWS)/ofec_engine.lef flow/ofec_decoder/engine_lef.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/ofec_decoder/engine_lef.py $< $@ M6 $(TOP_ENGINE_STRAPS)

# Stages
.PHONY: top-synth top-floorplan top-place top-place-repair top-cts top-global-route top-route top-final
top-synth: $(TOP_ENGINE_LEF)
	$(TOP_ORFS) synth
top-floorplan: $(TOP_ENGINE_LEF)
	$(TOP_ORFS) floorplan
top-place: $(TOP_ENGINE_LEF)
	$(TOP_ORFS) place

# The strips' long paths to the engines need the placer's timing repair, and the clock tree starts
# from the repaired placement.
top-place-repair: top-place
	$(TOP_ORFS) place_repair_timing
	if [ $(TOP_RESULTS)/3_6_place_repair_timing.odb -nt $(TOP_RESULTS)/3_place.odb ]; then \
	    cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb; \
	fi

# Each stage starts from the database that the one before saved.
top-cts:
	$(TOP_ORFS) cts
top-global-route:
	$(TOP_ORFS) grt
top-route:
	$(TOP_ORFS) route
top-final:
	$(TOP_ORFS) finish ENGINE_GDS=$(wildcard $(ENGINE_RELEASE)/6_final.gds)

# The grid step must stop when an engine's supply segments miss the M7 straps.
.PHONY: top-segments-break
top-segments-break:
	status=0; $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_decoder/segments_break.tcl RUN_LOG_NAME_STEM=segments_break \
	    >$(TOP_WORK)/segments_break.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0730" $(TOP_WORK)/segments_break.log; then \
	    echo "the segment check passed an engine off the strap phases"; exit 1; \
	fi
	echo "the segment check stops on an engine off the strap phases, as it must"

# Post-route ECO in a flow variant of its own, then fill, reports and GDS. A second pass (eco2)
# only swaps threshold voltages on sign-off's parasitics of the first, so no wire moves. Its
# result is the release, which sign-off, the views and the own checks use.
# A trial runs in variants of its own (TOP_ECO_VARIANT=... TOP_SWAP_VARIANT=...).
TOP_ECO_VARIANT ?= eco
TOP_SWAP_VARIANT ?= eco2
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ofec_decoder/$(TOP_ECO_VARIANT)
TOP_RELEASE = $(TOP_WORK)/results/asap7/ofec_decoder/$(TOP_SWAP_VARIANT)
# The ECO first takes out hold buffers with 4 ps of hold slack to spare beyond their own delay,
# most of which the flow's repair put in on estimates, and repairs hold to a 4 ps margin
# (eco-t14: 479 taken out, 27 put in again).
TOP_ECO_MARGINS ?= ECO_SLEW_MARGIN=40 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=4 ECO_CLOCK_SLEW=45 ECO_HOLD_TRIM=4
TOP_SIGNOFF_ECO = $(BUILD)/signoff/top-$(TOP_ECO_VARIANT)
TOP_SWAP_MARGINS = ECO_VT_MODE=func ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=6 ECO_VT_MAX_SWAPS=40 \
    ECO_SPEF_DIR=$(TOP_SIGNOFF_ECO)/parasitics
.PHONY: top-eco
top-eco:
	$(MAKE) --no-print-directory $(TOP_ECO_RESULTS)/6_final.gds
	-signoff run signoff/ofec_decoder.toml -D results=$(TOP_ECO_RESULTS) --only parasitics -j $(JOBS) --out $(TOP_SIGNOFF_ECO)
	test -s $(TOP_SIGNOFF_ECO)/parasitics/SS.spef && test -s $(TOP_SIGNOFF_ECO)/parasitics/FF.spef
	$(MAKE) --no-print-directory $(TOP_RELEASE)/6_final.gds
	$(MAKE) --no-print-directory top-scan-chains TOP_SCAN_STAGE=6_final
$(TOP_RELEASE)/5_route.odb: $(TOP_ECO_RESULTS)/6_final.gds flow/ofec_engine/eco_vt.tcl \
    $(ENGINE_VIEWS)/ofec_engine_SS.lib $(ENGINE_VIEWS)/ofec_engine_FF.lib
	mkdir -p $(TOP_RELEASE)
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_RELEASE)/5_route_base.odb
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_RELEASE)/5_route.sdc
	cp $(TOP_ECO_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.sdc $(TOP_RELEASE)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_SWAP_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    $(TOP_SWAP_MARGINS)
$(TOP_RELEASE)/6_final.gds: $(TOP_RELEASE)/5_route.odb
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_SWAP_VARIANT) do-finish do-gds ENGINE_GDS=$(wildcard $(ENGINE_RELEASE)/6_final.gds)
$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb flow/ofec_decoder/eco.tcl flow/ofec_decoder/pre_global_route.tcl \
    flow/common/clock_clone.tcl flow/common/eco_nets.tcl
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route_base.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/ofec_decoder/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    $(TOP_ECO_MARGINS)
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-finish do-gds ENGINE_GDS=$(wildcard $(ENGINE_RELEASE)/6_final.gds)

# Engine scan segments, traced from the engine database that the views come from
ENGINE_SCAN_ODB ?= $(ENGINE_ABSTRACT_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).odb
.PHONY: top-engine-chains
top-engine-chains:
	SCAN_CHAINS_ODB=$(ENGINE_SCAN_ODB) SCAN_CHAINS_OUT=$(ENGINE_VIEWS)/ofec_engine_scan_chains.txt \
	    openroad -no_init -exit flow/ofec_decoder/scan_chains.tcl

# Scan chain definitions of the top, one line a chain, from the release at 6_final
TOP_SCAN_STAGE ?= 6_final
TOP_SCAN_RESULTS = $(if $(filter 6_final,$(TOP_SCAN_STAGE)),$(TOP_RELEASE),$(TOP_RESULTS))
.PHONY: top-scan-chains top-scan-chains-break
top-scan-chains:
	SCAN_CHAINS_ODB=$(TOP_SCAN_RESULTS)/$(TOP_SCAN_STAGE).odb SCAN_CHAINS_ENGINE=$(ENGINE_VIEWS)/ofec_engine_scan_chains.txt \
	SCAN_CHAINS_OUT=$(TOP_SCAN_RESULTS)/scan_chains.txt openroad -no_init -exit flow/ofec_decoder/scan_chains.tcl

# The tracer must stop on a chain with one scan input cut.
top-scan-chains-break:
	if SCAN_CHAINS_BREAK=1 SCAN_CHAINS_ODB=$(TOP_SCAN_RESULTS)/$(TOP_SCAN_STAGE).odb \
	    SCAN_CHAINS_ENGINE=$(ENGINE_VIEWS)/ofec_engine_scan_chains.txt SCAN_CHAINS_OUT=$(TOP_WORK)/scan_chains_broken.txt \
	    openroad -no_init -exit flow/ofec_decoder/scan_chains.tcl; then \
	    echo "the chain tracer passed a cut chain"; exit 1; \
	fi
	echo "the chain tracer stops on a cut chain, as it must"

# Core clock arrivals at the engines and strips of a saved stage, at SS and FF
TOP_CLOCK_STAGE ?= 4_cts
.PHONY: top-clock-report
top-clock-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_decoder/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE) \
	    CLOCK_REPORT_STAGE=$(TOP_CLOCK_STAGE)

# Bump feed points for signoff, written by the grid step
.PHONY: top-bumps
top-bumps: top-floorplan
	cp $(TOP_RESULTS)/bumps.toml flow/ofec_decoder/bumps.toml

# Layout picture of a saved stage, placed by default
TOP_PICTURE_STAGE ?= 3_place
TOP_PICTURE_RESULTS = $(if $(filter 6_final,$(TOP_PICTURE_STAGE)),$(TOP_RELEASE),$(TOP_RESULTS))
.PHONY: top-picture
top-picture:
	PICTURE_ODB=$(TOP_PICTURE_RESULTS)/$(TOP_PICTURE_STAGE).odb PICTURE_DUMP=$(TOP_WORK)/picture_$(TOP_PICTURE_STAGE).txt \
	    openroad -no_init -exit flow/ofec_decoder/picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/ofec_decoder/picture.py \
	    -rd dump=$(TOP_WORK)/picture_$(TOP_PICTURE_STAGE).txt -rd bumps=$(TOP_REPORTS)/bumps.rpt \
	    -rd out=$(TOP_WORK)/$(TOP_PICTURE_STAGE).png
