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
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/cts_finish.tcl RUN_LOG_NAME_STEM=4_2_cts_finish
engine-global-route:
	$(ENGINE_ORFS) grt
engine-route:
	$(ENGINE_ORFS) route
engine-final:
	$(ENGINE_ORFS) finish

# Post-route ECO, in a flow variant of its own, then fill, reports and GDS
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/asap7/ofec_engine/eco
ECO_HOLD_MARGIN ?= 15
.PHONY: engine-eco
engine-eco:
	mkdir -p $(ENGINE_ECO_RESULTS)
	cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_ECO_RESULTS)/5_route_base.odb
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_ECO_RESULTS)/5_route.sdc
	cp $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_ECO_RESULTS)/1_2_yosys.v
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-finish do-gds

# Abstract views for the top, one session a corner
ENGINE_ABSTRACT_SOURCE ?= 3_place
ENGINE_ABSTRACT_DIR ?= $(ENGINE_WORK)/abstract
.PHONY: engine-abstract
engine-abstract:
	for corner in SS TT FF; do \
	    $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ofec_engine/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	        ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).odb \
	        ABSTRACT_SPEF=$(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).spef ABSTRACT_DIR=$(ENGINE_ABSTRACT_DIR) \
	        ABSTRACT_PROPAGATED=$(if $(filter 3_%,$(ENGINE_ABSTRACT_SOURCE)),0,1) || exit 1; \
	done

# Picture of the routed engine
ENGINE_PICTURE_GDS ?= $(ENGINE_RESULTS)/6_final.gds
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
