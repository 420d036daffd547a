# ORFS configuration of the top, ofec_decoder

export OFEC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OFEC_FLOW := $(OFEC_ROOT)/flow
export TOP_FLOW_DIR := $(OFEC_FLOW)/ofec_decoder

export DESIGN_NAME = ofec_decoder
export DESIGN_NICKNAME = ofec_decoder
export PLATFORM = asap7

# Sources and constraints
# The engine comes from its Liberty view, so its own module and the bank wrapper under it
# are left out. Given as source, the engine's local parameters would not match the view.
export VERILOG_FILES ?= $(filter-out %/ofec_engine.v %/ofec_bank.v,$(sort $(wildcard $(OFEC_ROOT)/rtl/*.v)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(OFEC_ROOT)/constraints/ofec_decoder.sdc

# Engine views
# top.mk hands the flow a routing copy of the engine's LEF without its M6 obstruction (engine_lef.py),
# and the floorplan covers the engines' M6 instead.
ENGINE_VIEWS ?= $(OFEC_ROOT)/build/flow-engine/abstract
ENGINE_LEF ?= $(ENGINE_VIEWS)/ofec_engine.lef
export ENGINE_LIB_SLOW ?= $(ENGINE_VIEWS)/ofec_engine_SS.lib
export ENGINE_LIB_FAST ?= $(ENGINE_VIEWS)/ofec_engine_FF.lib
export ENGINE_INSERTION_SLOW ?= $(ENGINE_VIEWS)/ofec_engine_SS.insertion
export ENGINE_INSERTION_FAST ?= $(ENGINE_VIEWS)/ofec_engine_FF.insertion
export ENGINE_SCAN_CHAINS ?= $(ENGINE_VIEWS)/ofec_engine_scan_chains.txt

# The strips are balanced to the engines' register insertion delay, written beside the views.
# Views of a placed engine have ideal clocks and count no insertion delay, so they are used with
# ENGINE_CLOCK_INSERTION=0.
export ENGINE_CLOCK_INSERTION ?=
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB_SLOW)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_LIB_FAST)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export SYNTH_SCRIPT = $(OFEC_FLOW)/common/synth.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/column_size.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export COLUMN_DIE_EDGE = 1.08
export COLUMN_LEFT_MARGIN = 19.98
export COLUMN_BOTTOM_STRIP = 10.8
export COLUMN_TOP_STRIP = 8.64
export COLUMN_CHANNEL = 8.1
export COLUMN_PIN_TRACK_PITCH = 0.048
export COLUMN_CLOCK_ROOT_HALF_HEIGHT = 12.0

# Engines and taps
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/engines.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# Power grid and bumps
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export BUMP_PITCH = 50.0
export BUMP_PAD = 25.0

# Scan
# Core-domain flops become scan flops after the floorplan. After global placement the strips' flops are
# stitched into the chains around the engines' segments, whose lengths come from the engine's chain file.
export POST_FLOORPLAN_TCL = $(OFEC_FLOW)/common/scan_swap.tcl

# Placement
# The placer's congestion estimate counts every tile over an engine as overflowed (68% of
# tiles), while global routing of the placed top uses 1% of the tracks with no overflow.
# Its routability passes only inflate the strips' cells, so they are off.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
# Repair buffers on nets that cross an engine are placed along the wire, up to 41 um inside the
# engine's outline, beyond the legalizer's stock reach of 100 rows (DPL-0036 on one buffer in the
# first attempt of route-t4).
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}
export POST_DETAIL_PLACE_TCL = $(OFEC_FLOW)/common/global_connect.tcl

# Clock tree and repair
# The core clock trunk is built by the hook and the tree builder grows only the strips' trees and the
# ring and TAP trees. Port budgets count from the built tree, so the tree step's own repair is skipped
# and the hook repairs after sourcing the constraints again.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Routing detours added up to 170 ps of slew on the ring and framing status nets (route-t2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export TOP_CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TOP_CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl

# Final report and layout
# Views of an engine that is not routed yet come without its layout, and the GDS then holds the
# engines as empty cells. The kit's banks have no layout at either level.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
ENGINE_GDS ?=
export ADDITIONAL_GDS = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ENGINE_GDS),,|ofec_engine)
