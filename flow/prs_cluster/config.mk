# prs_cluster layout settings, read by the ORFS make flow

CLUSTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(CLUSTER_FLOW)/../common)
PROJECT_ROOT := $(abspath $(CLUSTER_FLOW)/../..)

export DESIGN_NAME = prs_cluster
export DESIGN_NICKNAME = prs_cluster

# The engine is a hard macro: its abstract and timing views come from its placed database.
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/prs_engine/views
export ENGINE_LEF ?= $(ENGINE_VIEWS)/prs_engine.lef
export ENGINE_SLOW_LIB ?= $(ENGINE_VIEWS)/prs_engine_slow.lib
export ENGINE_FAST_LIB ?= $(ENGINE_VIEWS)/prs_engine_fast.lib
export ENGINE_TYPICAL_LIB ?= $(ENGINE_VIEWS)/prs_engine_typical.lib
export ENGINE_GDS ?= $(PROJECT_ROOT)/build/prs_engine/results/6_final.gds

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(ENGINE_LEF)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

include $(COMMON_FLOW)/asap7.mk
include $(COMMON_FLOW)/cell_lefs.mk

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(ENGINE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(ENGINE_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*

# synthesis has already run; the flow starts from its netlist
export SYNTH_NETLIST_FILES = $(PRS_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/prs_cluster.sdc
export CLUSTER_SDC = $(SDC_FILE)
export KEEP_VARS = 1

# floorplan: outline from the engine abstract, engines two by two round the spine
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW)/outline.tcl
export ENGINE_CHANNEL = 12
export ENGINE_SPINE_GAP = 2
export SPINE_HEIGHT = 160
export DIE_MARGIN = 1.08
export ENGINE_PIN_LAYERS = M3 M5
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
export FIFO_MACROS = *u_fifo*
export REORDER_MACROS = *u_reorder*
export FIFO_WEST_GAP = 12
export FIFO_STACK = 4
export REORDER_STACK = 2
export FIFO_CHANNEL = 14
export REORDER_CHANNEL = 22
export OUTPUT_STAGE_WIDTH = 30
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW)/pdn_check.tcl
export LAYER_PARASITICS_FILE = $(CLUSTER_FLOW)/layer_rc.tcl
export MAX_ROUTING_LAYER = M7

# pins, on M4 and M6 along the spine's ends, where 1,038 PHV ports share
# the rows above and below the reorder buffer
export PRE_IO_PLACEMENT_TCL = $(CLUSTER_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6

# placement
# Timing-driven placement weights nets but changes no cell, because its own
# repair buffered the spine's buses on paths with 300 ps of slack. Setup is
# repaired after it, on the paths that miss.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(CLUSTER_FLOW)/before_resize.tcl

# Spares, after global placement (from before_resize.tcl): groups of 20 gates in the logic's own mix,
# each logic cell within 45 um of a group before legalization
export PRS_SPARE_GROUP = INVx1:4 BUFx2:1 NAND2x1:4 NOR2x1:4 AOI21x1:3 OAI21x1:3 AO22x1:1
export PRS_SPARE_FLAVOUR = L
export PRS_SPARE_RADIUS = 45
export PRS_SPARE_MAX_PCT = 3
export PRS_SPARE_TIE_FANOUT = 24
export PRS_SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_L
export POST_RESIZE_TCL = $(CLUSTER_FLOW)/after_resize.tcl

# Slew and load are repaired on the placement alone (see repair_global_route.tcl),
# so the estimates keep a margin for the detours of the routes. Nets that the
# router lengthens further are buffered after detailed routing, so 25% serves;
# 40% put 9,500 buffers into the global routes and crowded the reorder buffer.
export SLEW_MARGIN = 25

# Setup repair sizes and swaps cells but adds no buffers, which repair_design
# places for slew and load. Allowed to buffer, it rebuffered the whole spine
# whenever a path missed by some 100 ps, 35,000 repeaters mostly on paths
# that met, and the spine's channels overflowed.
export SETUP_MOVE_SEQUENCE = sizeup,swap,vt_swap

# scan: the cluster's flops are swapped after the floorplan and stitched after the first
# global placement, on the scan bits above the engines' 32
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CLK_FIRST = 32
export SCAN_CLK_CHAINS = 7
export SCAN_ACLK_BIT = 39
export SCAN_MAX_LENGTH = 1500
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/after_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW)/scan_chains.tcl
