# prs_cluster settings from the clock tree to the GDS, on top of the layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(COMMON_FLOW)/backend.mk
include $(PROJECT_ROOT)/tools/repair.mk

export PRS_SDC_FILE = $(PROJECT_ROOT)/constraints/prs_cluster.sdc

# Room for the kit update ECO: the legalizations of the clock tree and global
# route stages keep one site free on each side of a cell, and the repair on
# the detailed routes and the ECO legalize without it, so that their new cells
# and the ECO's wider x1 cells take these gaps where they stand. Without them,
# the channel between the middle columns of the reorder buffer, 63% filled
# with the repeaters of the nets that cross the spine, pushed the grown cells
# up to 36 um away and left the ECO unroutable (run record Cluster ECO 2). With
# the padding in the repair on the routes too, its new cells went as far.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# clock tree
export PRE_CTS_TCL = $(CLUSTER_FLOW)/before_clock_tree.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/after_clock_tree.tcl
export PRS_ACLK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export PRS_ACLK_TOLERANCE = 5
# aclk registers 25 ps after the table copy at the fast corner
export PRS_ACLK_AIM_PINS = u_table.data_q*/CLK
export PRS_ACLK_LEAD = -25

# FIFO files' write clocks ahead of the spine's mean, fast corner, in ps, and
# how late a reorder file's leaf may land before it is fed the same way
export PRS_FIFO_CLOCK_EARLY = 45
export PRS_REORDER_CLOCK_LATE = 10
# and at most this far ahead of it at the slow corner, which binds the FIFO
# files. At 80 the kit update ECO of Base 7 missed setup at SS by 6 to 7 ps
# from hdr_sop into a FIFO file's write enable: the ECO slowed the spine's tree
# by 16 ps and the enable's logic by 29 ps, and not the file's delay buffers.
export PRS_FILE_CLOCK_SLOW_LIMIT = 60
# a write clock's tree net arrives this much before its aim, for the feeder's
# wire, and delay buffers beside the file make up the rest
export PRS_FILE_CLOCK_ROOM = 30
export PRS_FILE_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export PRS_FILE_CLOCK_DELAYS = 16

# setup repair after the tree and at global route, at both corners, in ps
export SETUP_SLACK_MARGIN = 20

# global route; hold keeps its margin from the tree, and the routes only
# mend ends that fall short
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/before_global_route.tcl
export PRS_ROUTE_HOLD_MARGIN = 5
# hold margin of the repair on the detailed routes; the flow's extraction read
# hdr_data into a FIFO file's write data 5.5 ps better than sign-off at SS
export PRS_ROUTED_HOLD_MARGIN = 10
# hold buffers whose loads keep this slack without them are taken out, one
# from each chain a pass; 20 ps, since the PHV returns read up to 27 ps less
# hold slack on the detailed routes than on these
export PRS_HOLD_RECOVERY_MARGIN = 20
export PRS_HOLD_RECOVERY_PASSES = 12
export PRS_SLEW_LIMIT = 320
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/repair_global_route.tcl

# Nets that come out of detailed routing within 5% of the slew limit are
# buffered and routed again, in up to four rounds. With 15%, the base on the
# fixed engine took 93 nets in its first round, and the buffers between the
# reorder files and the output stage left 830 router violations there, and
# 610 after a further router call. With 5% it takes 39 and routes clean, as
# the kit update ECO does with the same aim. Three rounds left one new slew
# buffer's input at 320.4 ps, and a fourth round left it at 334.2 ps, on a
# route round the register file columns (routes 13 and 14 of the record
# Base 3). The step after the last round, which routes the nets still over
# the aim again alone, mended it.
export POST_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/repair_routes.tcl
export PRS_ROUTED_SLEW_MARGIN = 5
export PRS_ROUTED_REPAIR_ROUNDS = 4
export PRS_ROUTE_RETRIES = 3

# finishing, with the engine's layout merged into the GDS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(ENGINE_TYPICAL_LIB)
export ADDITIONAL_GDS = $(ENGINE_GDS)
