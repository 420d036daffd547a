# Physical flow of the top, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(CURDIR)/build/flow-top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ofec_decoder/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/ofec_decoder/base
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ofec_decoder/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=4

# Stages
.PHONY: top-synth top-floorplan top-place top-place-repair
top-synth:
	$(TOP_ORFS) synth
top-floorplan:
	$(TOP_ORFS) floorplan
top-place:
	$(TOP_ORFS) place

# The strips' long paths to the engines need the placer's timing repair
top-place-repair: top-place
	$(TOP_ORFS) place_repair_timing

# Bump feed points for signoff, written by the grid step
.PHONY: top-bumps
top-bumps: top-floorplan
	cp $(TOP_RESULTS)/bumps.toml flow/ofec_decoder/bumps.toml

# Layout picture of the placed top
.PHONY: top-picture
top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_DUMP=$(TOP_WORK)/picture.txt \
	    openroad -no_init -exit flow/ofec_decoder/picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/ofec_decoder/picture.py \
	    -rd dump=$(TOP_WORK)/picture.txt -rd bumps=$(TOP_REPORTS)/bumps.rpt -rd out=$(TOP_WORK)/placed.png
