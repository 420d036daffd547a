# ORFS configuration of the hardened engine

export OFEC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OFEC_FLOW := $(OFEC_ROOT)/flow

export DESIGN_NAME = ofec_engine
export DESIGN_NICKNAME = ofec_engine
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(OFEC_ROOT)/rtl/*.v))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(OFEC_ROOT)/constraints/ofec_engine.sdc

# Banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# LVT first gives the flops and the clock tree, and SLVT is left to the few paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform maps every flop to DFFHQx4, which has no scan twin, and sets this list with a plain
# assignment, so the whole list is given here with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
# ABC's area script is the one that maps for delay on this kit, and the stock adder map and the
# early ABC pass gave slower arithmetic in the decoder.
export SYNTH_SCRIPT = $(OFEC_FLOW)/common/synth.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# Floorplan
export ENGINE_UTILIZATION = 48
export ENGINE_GROWTH = 1.16
export ENGINE_ASPECT = 4.5
export PRE_FLOORPLAN_TCL = $(OFEC_FLOW)/ofec_engine/size.tcl
export POST_FLOORPLAN_TCL = $(OFEC_FLOW)/ofec_engine/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(OFEC_FLOW)/ofec_engine/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(OFEC_FLOW)/ofec_engine/pdn.tcl

# Placement
# Cells fill about a quarter of the free core, and a target density of 0.45 keeps the decoder compact
# around the crossbar without crowding its routes.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(OFEC_FLOW)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(OFEC_FLOW)/common/global_connect.tcl
export LAYER_PARASITICS_FILE = $(OFEC_FLOW)/ofec_engine/parasitics.tcl

# Clock tree and repair
# Port budgets count from the built tree, so the tree step's own repair is skipped, and
# cts_finish.tcl, run as a step of its own, repairs after sourcing the constraints again. Hold is
# repaired 10 ps past zero, since hold inside the engine reads 4 to 6 ps worse in flat timing of
# the top than in the engine alone.
export PRE_CTS_TCL = $(OFEC_FLOW)/ofec_engine/pre_cts.tcl

# Scan chains are walked again within clock leaves after the tree, a change of leaf counted as a
# detour of this many um. On e11's tree, 3 um halved the shift hops' hold shortfall (42.4 to 20.6 ns
# summed over the SI pins) for 16% more chain length; 8 um took 65% for 32%.
export SCAN_LEAF_PENALTY = 3

# Banks on the register tree: a lead of 30 ps before the free flops' median (60 ps until e12),
# a buffer over each bank's clock pin, the choice of net with 0.5 ps a micron of buffered wire,
# and each bank's arrival measured once the other clock edits stand, with delay buffers for what
# is left. At global route (trial e13g) the banks then led the flops' median by 22 to 96 ps
# instead of 54 to 255, and hold repair met 485 endpoints with 820 buffers instead of 710 with 971.
export OFEC_BANK_LEAD ?= 30
export OFEC_BANK_REPEATER ?= 1
export OFEC_BANK_WIRE_DELAY ?= 0.5
export OFEC_BANK_MEASURED ?= 1
# Registers further than this many um from their leaf move onto a nearer leaf's net (in_data[39],
# 63 um from its leaf, was clocked 124 ps late at sign-off in e12), and clock drivers
# within this many um of each other are spread beside the VDD straps (e12's drop peaked under
# clustered clock buffers).
export OFEC_SINK_FAR ?= 30
export OFEC_CLOCK_CLUSTER ?= 2.0
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Slew and capacitance are repaired with a margin, since routed nets run longer than the estimates
# (the first route left 431 pins over the 320 ps slew limit at SS).
export SLEW_MARGIN = 40
export CAP_MARGIN = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(OFEC_FLOW)/ofec_engine/pre_global_route.tcl
