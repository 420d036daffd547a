# Hand-off views of both levels, built from the routed databases that sign-off judges

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views-work
VIEWS_CORES ?= 2
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func bist scan_shift scan_capture
VIEWS_FILES = $(foreach level,ofec_engine ofec_decoder,$(level).gds $(level).lef $(level).v $(level).def \
    $(foreach corner,$(VIEWS_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(level)_$(mode).sdc))

# Sessions run in the flow's environment of each level, with their logs under the work folder.
VIEWS_ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ofec_engine/config.mk \
    WORK_HOME=$(VIEWS_WORK)/ofec_engine NUM_CORES=$(VIEWS_CORES)
VIEWS_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ofec_decoder/config.mk \
    WORK_HOME=$(VIEWS_WORK)/ofec_decoder NUM_CORES=$(VIEWS_CORES) ENGINE_VIEWS=$(ENGINE_VIEWS)
VIEWS_LEF = openroad -no_init -no_splash -threads $(VIEWS_CORES) -exit flow/views/lef.tcl

.PHONY: views views-break
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	tclsh flow/views/check.tcl $(VIEWS_DIR) $(VIEWS_FILES)
	klayout -zz -r flow/views/merged.py -rd block=$(VIEWS_DIR)/ofec_decoder.gds -rd engine=$(VIEWS_DIR)/ofec_engine.gds

# Layout, netlist and DEF as the flow wrote them
$(addprefix $(VIEWS_DIR)/ofec_engine.,gds v def): $(VIEWS_DIR)/ofec_engine.%: $(ENGINE_RELEASE)/6_final.%
	mkdir -p $(VIEWS_DIR)
	cp $< $@
$(addprefix $(VIEWS_DIR)/ofec_decoder.,gds v def): $(VIEWS_DIR)/ofec_decoder.%: $(TOP_RELEASE)/6_final.%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit has one RC set and the flow extracts once, so every corner's SPEF is that one extraction.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ofec_engine_$(corner).spef): $(ENGINE_RELEASE)/6_final.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ofec_decoder_$(corner).spef): $(TOP_RELEASE)/6_final.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract LEF
$(VIEWS_DIR)/ofec_engine.lef: $(ENGINE_RELEASE)/6_final.odb flow/views/lef.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$< VIEWS_OUT=$@ $(VIEWS_LEF)
$(VIEWS_DIR)/ofec_decoder.lef: $(TOP_RELEASE)/6_final.odb flow/views/lef.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$< VIEWS_OUT=$@ $(VIEWS_LEF)

# Engine Liberty, by the abstract step's own script on the routed engine, one session a corner
VIEWS_ENGINE_ABSTRACT = $(VIEWS_WORK)/ofec_engine/abstract
$(VIEWS_ENGINE_ABSTRACT)/ofec_engine_%.lib: $(ENGINE_RELEASE)/6_final.odb $(ENGINE_RELEASE)/6_final.spef \
    flow/ofec_engine/abstract.tcl constraints/ofec_engine.sdc
	$(VIEWS_ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	    ABSTRACT_CORNER=$* ABSTRACT_ODB=$(ENGINE_RELEASE)/6_final.odb ABSTRACT_SPEF=$(ENGINE_RELEASE)/6_final.spef \
	    ABSTRACT_DIR=$(VIEWS_ENGINE_ABSTRACT) ABSTRACT_PROPAGATED=1
$(VIEWS_DIR)/ofec_engine_%.lib: $(VIEWS_ENGINE_ABSTRACT)/ofec_engine_%.lib
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The abstract step's files are kept, since make would delete them as intermediates and run the
# sessions again on the next call.
.PRECIOUS: $(VIEWS_ENGINE_ABSTRACT)/ofec_engine_%.lib

# Top Liberty on the engine views that the top was built with, one session a corner
$(VIEWS_DIR)/ofec_decoder_%.lib: $(TOP_RELEASE)/6_final.odb $(TOP_RELEASE)/6_final.spef $(ENGINE_VIEWS)/ofec_engine_%.lib \
    flow/views/liberty.tcl constraints/ofec_decoder.sdc
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/liberty.tcl RUN_LOG_NAME_STEM=liberty_$* VIEWS_CORNER=$* \
	    VIEWS_ODB=$(TOP_RELEASE)/6_final.odb VIEWS_SPEF=$(TOP_RELEASE)/6_final.spef VIEWS_ENGINE_LIBERTY=$(ENGINE_VIEWS) \
	    VIEWS_SDC=$(CURDIR)/constraints/ofec_decoder.sdc VIEWS_OUT=$@

# SDC of each mode with the helper's values written out, one session a mode
$(VIEWS_DIR)/ofec_engine_%.sdc: $(ENGINE_RELEASE)/6_final.odb $(ENGINE_RELEASE)/6_final.spef \
    flow/views/sdc.tcl constraints/ofec_engine.sdc
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/sdc.tcl RUN_LOG_NAME_STEM=sdc_$* VIEWS_MODE=$* \
	    VIEWS_ODB=$(ENGINE_RELEASE)/6_final.odb VIEWS_SPEF=$(ENGINE_RELEASE)/6_final.spef \
	    VIEWS_SDC=$(CURDIR)/constraints/ofec_engine.sdc VIEWS_OUT=$@
$(VIEWS_DIR)/ofec_decoder_%.sdc: $(TOP_RELEASE)/6_final.odb $(TOP_RELEASE)/6_final.spef \
    $(foreach corner,$(VIEWS_CORNERS),$(ENGINE_VIEWS)/ofec_engine_$(corner).lib) flow/views/sdc.tcl constraints/ofec_decoder.sdc
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/sdc.tcl RUN_LOG_NAME_STEM=sdc_$* VIEWS_MODE=$* \
	    VIEWS_ODB=$(TOP_RELEASE)/6_final.odb VIEWS_SPEF=$(TOP_RELEASE)/6_final.spef VIEWS_ENGINE_LIBERTY=$(ENGINE_VIEWS) \
	    VIEWS_SDC=$(CURDIR)/constraints/ofec_decoder.sdc VIEWS_OUT=$@

# Negative tests of the checks above, each on one broken input in a folder of links to the views
VIEWS_BREAK_DIR ?= $(BUILD)/views-break
views-break: views
	for test in missing:ofec_decoder_SS.lib empty:ofec_engine.def sourced:ofec_decoder_func.sdc; do \
	    IFS=: read broken name <<<"$$test"; \
	    rm -rf $(VIEWS_BREAK_DIR); mkdir -p $(VIEWS_BREAK_DIR); \
	    for view in $(VIEWS_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BREAK_DIR)/$$view; done; \
	    rm $(VIEWS_BREAK_DIR)/$$name; \
	    case $$broken in \
	        missing) expected="is missing";; \
	        empty) expected="is empty"; : >$(VIEWS_BREAK_DIR)/$$name;; \
	        sourced) expected="does not stand alone: source /opt/"; \
	            { cat $(VIEWS_DIR)/$$name; echo "source /opt/signoff/sdc.tcl"; } >$(VIEWS_BREAK_DIR)/$$name;; \
	    esac; \
	    status=0; tclsh flow/views/check.tcl $(VIEWS_BREAK_DIR) $(VIEWS_FILES) >$(VIEWS_BREAK_DIR).log || status=$$?; \
	    cat $(VIEWS_BREAK_DIR).log; \
	    if [ $$status -eq 0 ] || ! grep -q "^FAIL views: $$name .*$$expected" $(VIEWS_BREAK_DIR).log; then \
	        echo "the views check passed with $$name $$broken"; exit 1; \
	    fi; \
	    echo "the views check fails with $$name $$broken, as it must"; \
	done
	status=0; klayout -zz -r flow/views/merged.py -rd block=$(VIEWS_DIR)/ofec_decoder.gds -rd engine=$(VIEWS_DIR)/ofec_engine.gds \
	    -rd broken=1 >$(VIEWS_BREAK_DIR).log 2>&1 || status=$$?; \
	cat $(VIEWS_BREAK_DIR).log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL views: ofec_engine in the block GDS has 0 shapes" $(VIEWS_BREAK_DIR).log; then \
	    echo "the merge check passed a block GDS with an empty engine cell"; exit 1; \
	fi; \
	echo "the merge check fails on a block GDS with an empty engine cell, as it must"
