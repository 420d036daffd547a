# Physical flow of the engine, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
ENGINE_WORK ?= $(CURDIR)/build/flow-engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/ofec_engine/base
# Results repeat exactly only at a fixed thread count
ENGINE_CORES ?= 8
ENGINE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ofec_engine/config.mk WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(ENGINE_CORES)

# Stages
.PHONY: engine-synth engine-floorplan engine-global-place engine-place engine-cts engine-global-route engine-route engine-final
engine-synth:
	$(ENGINE_ORFS) synth
engine-floorplan:
	$(ENGINE_ORFS) floorplan
engine-global-place:
	$(ENGINE_ORFS) 3_3_place_gp
engine-place:
	$(ENGINE_ORFS) place
engine-cts:
	$(ENGINE_ORFS) $(ENGINE_RESULTS)/4_1_cts.odb
	$(MAKE) --no-print-directory $(ENGINE_RESULTS)/4_cts.odb
engine-global-route: engine-cts
	$(ENGINE_ORFS) grt
engine-route: engine-cts
	$(ENGINE_ORFS) route
engine-final: engine-cts
	$(ENGINE_ORFS) finish

# The flow's own tree step ends with 4_1_cts. The finish step writes 4_cts, which the stock flow
# would otherwise copy from 4_1_cts.
ENGINE_CTS_SCRIPTS = $(addprefix flow/ofec_engine/,cts_finish.tcl clock_balance.tcl clock_tree.tcl scan_order.tcl)
$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/4_1_cts.odb $(ENGINE_CTS_SCRIPTS)
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/cts_finish.tcl RUN_LOG_NAME_STEM=4_2_cts_finish

# Post-route ECO in a flow variant of its own, then fill, reports and GDS, judged by sign-off with
# -D results=$(ENGINE_ECO_RESULTS). A trial runs in a variant of its own (ENGINE_ECO_VARIANT=...).
ENGINE_ECO_VARIANT ?= eco
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/asap7/ofec_engine/$(ENGINE_ECO_VARIANT)
# Margins (ps) and rules of the ECO, read by flow/ofec_engine/eco.tcl, which states each of them:
# port registers over ECO_PORT_BAND from the register mean move to an earlier net within
# ECO_PORT_REACH um; with ECO_PORT_LEAVES and ECO_LEAF_TAP, the leaf of those that find none takes
# a timed chain of ECO_LEAF_TAP cells from a large buffer's net within ECO_LEAF_REACH um, and with
# ECO_PORT_HOLD_REMOVE their hold buffers are sized again; clock sinks over ECO_CLOCK_SLEW (banks
# over ECO_MACRO_CLOCK_SLEW) at SS get larger drivers or a clone by place (ECO_SPLIT_CLUSTERS);
# clock drivers on nodes of ECO_IR_VOLTAGE that drop ECO_IR_LEVEL mV or more move beside a strap;
# ECO_SLEW_RESIZE sizes or splits wire-bound slew; ECO_SPEF_DIR times it on sign-off's parasitics.
# The hold margin leaves room for the 4 to 6 ps by which flat timing reads an engine's hold worse
# than its own sign-off.
ENGINE_ECO_MARGINS ?= $(ENGINE_ECO_PASS1)

# The release comes from three ECO passes on the routed engine, each timed on sign-off's own
# parasitics of the database that it starts from, at the thread count that it was recorded with.
# Pass 1 (variant eco, eco-e15h) re-drives the late port leaf, splits slow clock leaves by place,
# moves the driver on sign-off's worst VSS node and repairs slew and hold, routing every wire again.
# Pass 2 (eco2, eco-e15j) repairs the hold misses that pass 1's new wires leave, with the unchanged
# clock nets' wires kept. Pass 3 (eco3) only swaps threshold voltages, so no wire moves, for what
# pass 2's new wires left. Passes 1 and 2 time func; pass 3 times bist, which holds no register and
# so times every path of func and the BIST select registers' paths as well.
ENGINE_SIGNOFF_BASE = $(BUILD)/signoff/engine-base
ENGINE_SIGNOFF_ECO = $(BUILD)/signoff/engine-eco
ENGINE_SIGNOFF_ECO2 = $(BUILD)/signoff/engine-eco2
ENGINE_ECO_PASS1 = ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=8 ECO_CLOCK_SLEW=62 \
    ECO_MACRO_CLOCK_SLEW=70 ECO_CLOCK_RESIZE_STEPS=3 ECO_PORT_BAND=45 ECO_PORT_REACH=30 ECO_CLOCK_CLUSTER=0 \
    ECO_LEAF_BAND=0 ECO_LEAF_REACH=25 ECO_PORT_LEAVES=1 ECO_LEAF_TAP=BUFx4f_ASAP7_75t_L ECO_LEAF_TARGET=-5 \
    ECO_LEAF_TAP_GAP=150 ECO_PORT_HOLD_REMOVE=1 ECO_SPLIT_CLUSTERS=1 ECO_SLEW_RESIZE=1 ECO_ROUTE=all \
    ECO_IR_LEVEL=3.9 ECO_IR_VOLTAGE=$(ENGINE_SIGNOFF_BASE)/ir/VSS.voltage.csv ECO_SPEF_DIR=$(ENGINE_SIGNOFF_BASE)/parasitics
ENGINE_ECO_PASS2 = ECO_SLEW_MARGIN=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=6 ECO_CLOCK_SLEW=1000 \
    ECO_CLOCK_RESIZE_STEPS=1 ECO_PORT_BAND=1000 ECO_PORT_REACH=30 ECO_CLOCK_CLUSTER=0 ECO_LEAF_BAND=0 \
    ECO_LEAF_REACH=25 ECO_PORT_LEAVES=0 ECO_ROUTE=signal ECO_SPEF_DIR=$(ENGINE_SIGNOFF_ECO)/parasitics
ENGINE_ECO_PASS3 = ECO_VT_MODE=bist ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_VT_MAX_SWAPS=80 \
    ECO_SPEF_DIR=$(ENGINE_SIGNOFF_ECO2)/parasitics
ENGINE_RELEASE_VARIANT = eco3
ENGINE_RELEASE = $(ENGINE_WORK)/results/asap7/ofec_engine/$(ENGINE_RELEASE_VARIANT)
ENGINE_PASS1 = $(ENGINE_WORK)/results/asap7/ofec_engine/eco
ENGINE_PASS2 = $(ENGINE_WORK)/results/asap7/ofec_engine/eco2
# Sign-off's verdict on the database that a pass starts from is not the gate here (it misses what
# the pass repairs); the files that the pass reads are, and each must be there.
.PHONY: engine-release engine-eco-pass1 engine-eco-pass2
engine-eco-pass1: engine-final
	-signoff run signoff/ofec_engine.toml -D results=$(ENGINE_RESULTS) --only parasitics,power,ir -j $(JOBS) \
	    --out $(ENGINE_SIGNOFF_BASE)
	test -s $(ENGINE_SIGNOFF_BASE)/parasitics/SS.spef && test -s $(ENGINE_SIGNOFF_BASE)/parasitics/FF.spef && \
	    test -s $(ENGINE_SIGNOFF_BASE)/ir/VSS.voltage.csv
	$(MAKE) --no-print-directory $(ENGINE_PASS1)/6_final.gds ENGINE_ECO_VARIANT=eco \
	    ENGINE_CORES=7 ENGINE_ECO_MARGINS="$(ENGINE_ECO_PASS1)"
engine-eco-pass2: engine-eco-pass1
	-signoff run signoff/ofec_engine.toml -D results=$(ENGINE_PASS1) --only parasitics -j $(JOBS) --out $(ENGINE_SIGNOFF_ECO)
	test -s $(ENGINE_SIGNOFF_ECO)/parasitics/SS.spef && test -s $(ENGINE_SIGNOFF_ECO)/parasitics/FF.spef
	$(MAKE) --no-print-directory $(ENGINE_PASS2)/6_final.gds ENGINE_ECO_VARIANT=eco2 \
	    ENGINE_ECO_BASE=$(ENGINE_PASS1) ENGINE_CORES=6 ENGINE_ECO_MARGINS="$(ENGINE_ECO_PASS2)"
engine-release: engine-eco-pass2
	-signoff run signoff/ofec_engine.toml -D results=$(ENGINE_PASS2) --only parasitics -j $(JOBS) --out $(ENGINE_SIGNOFF_ECO2)
	test -s $(ENGINE_SIGNOFF_ECO2)/parasitics/SS.spef && test -s $(ENGINE_SIGNOFF_ECO2)/parasitics/FF.spef
	$(MAKE) --no-print-directory $(ENGINE_RELEASE)/6_final.gds ENGINE_ECO_VARIANT=$(ENGINE_RELEASE_VARIANT) \
	    ENGINE_ECO_BASE=$(ENGINE_PASS2) ENGINE_ECO_SCRIPT=eco_vt.tcl ENGINE_CORES=2 ENGINE_ECO_MARGINS="$(ENGINE_ECO_PASS3)"
ENGINE_ECO_SCRIPTS = $(addprefix flow/ofec_engine/,eco.tcl eco_vt.tcl clock_tree.tcl pre_global_route.tcl) $(addprefix flow/common/,clock_clone.tcl eco_nets.tcl)
.PHONY: engine-eco
engine-eco: engine-route
	$(MAKE) --no-print-directory $(ENGINE_ECO_RESULTS)/6_final.gds
# ENGINE_ECO_BASE is the routed database that the ECO starts from: the routed engine, or an
# earlier ECO's result for a second pass.
ENGINE_ECO_BASE ?= $(ENGINE_RESULTS)
# eco.tcl edits and routes again; eco_vt.tcl only swaps threshold voltages and keeps every wire.
ENGINE_ECO_SCRIPT ?= eco.tcl
$(ENGINE_ECO_RESULTS)/5_route.odb: $(ENGINE_ECO_BASE)/5_route.odb $(ENGINE_ECO_SCRIPTS)
	mkdir -p $(ENGINE_ECO_RESULTS)
	cp $(ENGINE_ECO_BASE)/5_route.odb $(ENGINE_ECO_RESULTS)/5_route_base.odb
	cp $(ENGINE_ECO_BASE)/5_route.sdc $(ENGINE_ECO_RESULTS)/5_route.sdc
	cp $(ENGINE_ECO_BASE)/1_2_yosys.v $(ENGINE_ECO_RESULTS)/1_2_yosys.v
	$(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/$(ENGINE_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	    $(ENGINE_ECO_MARGINS)
$(ENGINE_ECO_RESULTS)/6_final.gds: $(ENGINE_ECO_RESULTS)/5_route.odb
	$(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_ECO_VARIANT) do-finish do-gds

# Abstract views for the top, one session a corner
ENGINE_ABSTRACT_SOURCE ?= 3_place
ENGINE_ABSTRACT_DIR ?= $(ENGINE_WORK)/abstract
ENGINE_ABSTRACT_RESULTS ?= $(if $(filter 6_final,$(ENGINE_ABSTRACT_SOURCE)),$(ENGINE_RELEASE),$(ENGINE_RESULTS))
.PHONY: engine-abstract
engine-abstract:
	for corner in SS TT FF; do \
	    $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	        ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(ENGINE_ABSTRACT_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).odb \
	        ABSTRACT_SPEF=$(ENGINE_ABSTRACT_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).spef ABSTRACT_DIR=$(ENGINE_ABSTRACT_DIR) \
	        ABSTRACT_PROPAGATED=$(if $(filter 3_%,$(ENGINE_ABSTRACT_SOURCE)),0,1) || exit 1; \
	done

# Core clock arrivals at the registers of a saved stage, one session a corner, with the stage's
# SPEF where the flow wrote one and placement estimates otherwise
ENGINE_ARRIVALS_STAGE ?= 6_final
ENGINE_ARRIVALS_RESULTS = $(if $(filter 6_final,$(ENGINE_ARRIVALS_STAGE)),$(ENGINE_RELEASE),$(ENGINE_RESULTS))
ENGINE_ARRIVALS_SPEF = $(if $(wildcard $(ENGINE_ARRIVALS_RESULTS)/$(ENGINE_ARRIVALS_STAGE).spef),$(ENGINE_ARRIVALS_RESULTS)/$(ENGINE_ARRIVALS_STAGE).spef,estimate)
.PHONY: engine-clock-arrivals
engine-clock-arrivals:
	for corner in SS TT FF; do \
	    $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/clock_arrivals.tcl RUN_LOG_NAME_STEM=arrivals_$$corner \
	        ARRIVALS_CORNER=$$corner ARRIVALS_ODB=$(ENGINE_ARRIVALS_RESULTS)/$(ENGINE_ARRIVALS_STAGE).odb \
	        ARRIVALS_SPEF=$(ENGINE_ARRIVALS_SPEF) \
	        ARRIVALS_OUT=$(ENGINE_WORK)/clock_arrivals_$(ENGINE_ARRIVALS_STAGE)_$$corner.txt || exit 1; \
	    cat $(ENGINE_WORK)/clock_arrivals_$(ENGINE_ARRIVALS_STAGE)_$$corner.txt; \
	done

# Picture of the routed engine
ENGINE_PICTURE_GDS ?= $(ENGINE_RELEASE)/6_final.gds
.PHONY: engine-picture
engine-picture:
	mkdir -p $(ENGINE_WORK)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/ofec_engine/picture.py -rd gds=$(ENGINE_PICTURE_GDS) \
	    -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd width=1600 \
	    -rd out=$(ENGINE_WORK)/ofec_engine_routed.png

# Floorplan and scan targets
ENGINE_CHECK_STAGE ?= 3_place
.PHONY: engine-check
engine-check:
	CHECK_ODB=$(ENGINE_RESULTS)/$(ENGINE_CHECK_STAGE).odb \
	CHECK_FLOW_MAX_LAYER=$$($(ENGINE_ORFS) --no-print-directory print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# Placement gate for CI
.PHONY: ci-engine-place
ci-engine-place:
	scripts/ci_engine_place.sh

# Paths that the BIST select registers launch, timed in bist mode on sign-off's parasitics, at
# SS for setup and FF for hold, and the negative test that holds them as constants
BIST_PATHS_ODB ?= $(ENGINE_RELEASE)/6_final.odb
BIST_PATHS_SPEF_DIR ?= $(BUILD)/signoff/ofec_engine/parasitics
BIST_PATHS = $(ENGINE_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/bist_paths.tcl \
    BIST_PATHS_ODB=$(BIST_PATHS_ODB) BIST_PATHS_SPEF_DIR=$(BIST_PATHS_SPEF_DIR)
.PHONY: engine-bist-paths engine-bist-paths-break
engine-bist-paths:
	mkdir -p $(ENGINE_WORK)
	for corner in SS FF; do \
	    $(BIST_PATHS) RUN_LOG_NAME_STEM=bist_paths_$$corner BIST_PATHS_CORNER=$$corner \
	        BIST_PATHS_OUT=$(ENGINE_WORK)/bist_paths_$$corner.txt || exit 1; \
	done
engine-bist-paths-break:
	mkdir -p $(ENGINE_WORK)
	status=0; $(BIST_PATHS) RUN_LOG_NAME_STEM=bist_paths_break BIST_PATHS_CORNER=SS BIST_PATHS_BREAK=1 \
	    BIST_PATHS_OUT=$(ENGINE_WORK)/bist_paths_break.txt >$(ENGINE_WORK)/bist_paths_break.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "FAIL bist_paths: issue .* launches no timed" $(ENGINE_WORK)/bist_paths_break.log; then \
	    echo "the BIST path check passed select registers held constant"; exit 1; \
	fi; \
	echo "the BIST path check fails on select registers held constant, as it must"
