# prs_cluster settings from the clock tree to the GDS, on top of the layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export PRS_SDC_FILE = $(PROJECT_ROOT)/constraints/prs_cluster.sdc

# clock tree
export PRE_CTS_TCL = $(CLUSTER_FLOW)/before_clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -no_inverters -max_skew 25 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/after_clock_tree.tcl
export PRS_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export PRS_ACLK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export PRS_ACLK_TOLERANCE = 10

# repair after the tree and at global route, at both corners, in ps
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# global route, repaired in the hook against the routed tree; hold keeps
# its margin from the tree, and the routes only mend ends that fall short
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/before_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export PRS_ROUTE_HOLD_MARGIN = 5
export PRS_SLEW_LIMIT = 320
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/repair_global_route.tcl

# fill before detailed routing, so that the router sees the decap cells' M1;
# nets that come out of it within 15% of the slew limit are buffered and
# routed again, in up to three rounds
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/fill_rows.tcl
export POST_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/repair_routes.tcl
export PRS_ROUTED_SLEW_MARGIN = 15
export PRS_ROUTED_REPAIR_ROUNDS = 3
export POST_FILLCELL_TCL = $(COMMON_FLOW)/check_rows.tcl

# finishing, with the engine's layout merged into the GDS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(ENGINE_TYPICAL_LIB)
export ADDITIONAL_GDS = $(ENGINE_GDS)
