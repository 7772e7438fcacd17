# prs_engine settings from the clock tree to the GDS, on top of the layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(COMMON_FLOW)/backend.mk
include $(PROJECT_ROOT)/tools/repair.mk

export PRS_SDC_FILE = $(PROJECT_ROOT)/constraints/prs_engine.sdc

# clock tree
export PRE_CTS_TCL = $(ENGINE_FLOW)/before_clock_tree.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/after_clock_tree.tcl
export PRS_MACRO_CLOCK_EARLY = 90

# setup repair after the tree and at global route, at both corners, in ps
export SETUP_SLACK_MARGIN = 30

# global route
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/repair_global_route.tcl
# hold buffers whose loads keep this slack without them are taken out, one
# from each chain a pass
export PRS_HOLD_RECOVERY_MARGIN = 10
export PRS_HOLD_RECOVERY_PASSES = 6

# detailed route, called again while it ends with violations
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/after_route.tcl
export PRS_ROUTE_RETRIES = 3
export PRS_ROUTE_SHIFT_SITES = 20
# hold margin into macro pins on the routes, in ps, and its buffer
export PRS_MACRO_HOLD_MARGIN = 16
export PRS_MACRO_HOLD_BUFFER = BUFx2_ASAP7_75t_L

# finishing
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
