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

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(ENGINE_LEF)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

include $(COMMON_FLOW)/asap7.mk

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
export POST_TAPCELL_TCL = $(CLUSTER_FLOW)/channels.tcl
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW)/pdn_check.tcl
export LAYER_PARASITICS_FILE = $(CLUSTER_FLOW)/layer_rc.tcl
export MAX_ROUTING_LAYER = M7

# pins
export PRE_IO_PLACEMENT_TCL = $(CLUSTER_FLOW)/pins.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# scan: the cluster's flops are swapped after the floorplan and stitched after the first
# global placement, on the scan bits above the engines' 32
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CLK_FIRST = 32
export SCAN_CLK_CHAINS = 7
export SCAN_ACLK_BIT = 39
export SCAN_MAX_LENGTH = 1500
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW)/scan_chains.tcl
