# prs_engine layout settings, read by the ORFS make flow

ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(ENGINE_FLOW)/../common)
PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)

export DESIGN_NAME = prs_engine
export DESIGN_NICKNAME = prs_engine

MACROS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(COMMON_FLOW)/asap7.mk
include $(COMMON_FLOW)/cell_lefs.mk

# synthesis has already run; the flow starts from its netlist
export SYNTH_NETLIST_FILES = $(PRS_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/prs_engine.sdc

# floorplan
export PRS_UTILIZATION = 52
export PRS_ASPECT_RATIO = 1.5
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW)/pins.tcl
# The flow drops settings outside their own stage, and without FOOTPRINT_TCL
# the pin step of placement would place every pin again.
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH = 1500
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Spares, after global placement (before repair): groups of 20 gates in the logic's own mix,
# each logic cell within 25 um of a group before legalization, since a patch
# on the state loop must stay within a few groups to meet the cycle
export PRS_SPARE_GROUP = INVx1:4 BUFx2:1 NAND2x1:4 NOR2x1:4 AOI21x1:3 OAI21x1:3 AO22x1:1
export PRS_SPARE_FLAVOUR = L
export PRS_SPARE_RADIUS = 25
export PRS_SPARE_MAX_PCT = 3
export PRS_SPARE_TIE_FANOUT = 24
# two more groups beside the decision register, where the state loop's checks
# end with the least slack (plan, Spare gates)
export PRS_SPARE_ANCHORS = u_context.decision*:2
export PRE_RESIZE_TCL = $(COMMON_FLOW)/spares.tcl
