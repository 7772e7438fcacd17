# Malimbe-PRS build
#
#   make synth | floorplan | place    the parse engine, into build/prs_engine
#   make cts | route | final | gds    its clock tree, routing, final database and GDS
#   make views                        its hand-off views: GDS, abstract LEF, Liberty at
#                                     three corners, netlist, SPEF a corner, SDC a mode
#   make signoff-engine               the engine's whole sign-off run
#   make ci-engine                    flow to placement, checks, equivalence of the
#                                     globally placed netlist

include tools/tools.mk
include flow/common/libraries.mk
include flow/common/cells.mk
include flow/common/views.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
FORCE:
.PHONY: FORCE synth floorplan place global-place views check-floorplan ci-engine timing-place equiv \
  engine-final-picture layout-pictures cell-breakdown \
  check-global-place engine-views cts global-route route final gds timing-cts timing-global-route \
  timing-final engine-lef engine-liberty engine-netlist engine-spef engine-sdc signoff-engine
.SECONDARY:

ENGINE_BUILD ?= build/prs_engine
# the RTL files as the design description lists them
ENGINE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/prs_engine.json"))["files"]))')
ENGINE_SDC := constraints/prs_engine.sdc
ENGINE_FLOW := flow/prs_engine
ENGINE_NETLIST := $(ENGINE_BUILD)/synth/prs_engine.v
ENGINE_RESULTS := $(ENGINE_BUILD)/results

# Each stage's digest file is rewritten only when the content of its inputs
# changes, so that make redoes a stage on content, not on dates. The new
# digest is written under a name of this shell's own, since two parts of
# make signoff may check the same digest at once (one's rm found the other's
# file gone).
digest = @mkdir -p $(dir $@) && \
  { sha256sum $(sort $(1)); echo '$(strip $(2))'; } > $@.new.$$$$ && \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# synthesis
SYNTH_INPUTS = $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk \
  flow/common/cells.mk flow/common/libraries.mk
# top-level parameters for a trial build, such as WINDOW_BYTES=64; the RTL's
# own values when empty
ENGINE_PARAMETERS ?=
$(ENGINE_BUILD)/digest/synth: FORCE
	$(call digest,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_DONT_USE_CELLS) $(ENGINE_PARAMETERS))

$(ENGINE_NETLIST): $(ENGINE_BUILD)/digest/synth
	$(call synthesize,prs_engine,$(ENGINE_BUILD)/synth,$(ENGINE_RTL),$(ENGINE_SDC), \
	  $(SLOW_CELL_LIBS) $(ENGINE_MACRO_LIBS),$(CELL_LEFS) $(ENGINE_MACRO_LEFS),$(SYNTH_DONT_USE_CELLS), \
	  $(ENGINE_PARAMETERS))

synth: $(ENGINE_NETLIST)

# run-time copies of the kit's cell LEFs without the one-site filler
ENGINE_CELL_LEFS := $(ENGINE_BUILD)/kit
ENGINE_CELL_LEF_COPIES := $(foreach flavour,L R SL,$(ENGINE_CELL_LEFS)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
$(ENGINE_CELL_LEFS)/%.lef: $(KIT)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '$$1 == "MACRO" && $$2 ~ /^FILLERxp5_/ {skip = 1} !skip {print} \
	  skip && $$1 == "END" && $$2 ~ /^FILLERxp5_/ {skip = 0}' $< > $@

# layout stages in the ORFS make flow, which runs each do- target unconditionally;
# from the clock tree on, backend.mk adds its settings to config.mk
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ENGINE_FLOW)/$(1) \
  PRS_NETLIST=$(CURDIR)/$(ENGINE_NETLIST) PRS_CELL_LEFS=$(CURDIR)/$(ENGINE_CELL_LEFS) \
  RESULTS_DIR=$(CURDIR)/$(ENGINE_RESULTS) LOG_DIR=$(CURDIR)/$(ENGINE_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(ENGINE_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(ENGINE_BUILD)/objects \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS)
ORFS = $(call orfs,config.mk)
ORFS_BACKEND = $(call orfs,backend.mk)

FLOORPLAN_INPUTS = $(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_FLOW)/config.mk \
  $(ENGINE_FLOW)/outline.tcl $(ENGINE_FLOW)/pins.tcl $(ENGINE_FLOW)/macros.tcl $(ENGINE_FLOW)/pdn.tcl \
  flow/common/asap7.mk flow/common/cell_lefs.mk flow/common/scan_swap.tcl $(ENGINE_CELL_LEF_COPIES)
$(ENGINE_BUILD)/digest/floorplan: FORCE | $(ENGINE_NETLIST) $(ENGINE_CELL_LEF_COPIES)
	$(call digest,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_BUILD)/digest/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan

floorplan: $(ENGINE_RESULTS)/2_floorplan.odb

GLOBAL_PLACE_INPUTS = $(ENGINE_BUILD)/digest/floorplan flow/common/scan_stitch.tcl flow/common/spares.tcl \
  flow/common/spare_sites.py
$(ENGINE_BUILD)/digest/global-place: FORCE | $(ENGINE_RESULTS)/2_floorplan.odb
	$(call digest,$(GLOBAL_PLACE_INPUTS))

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_BUILD)/digest/global-place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place: $(ENGINE_RESULTS)/3_3_place_gp.odb

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(ENGINE_RESULTS)/3_place.odb

# clock tree, routing and finishing, with the settings of backend.mk
CTS_INPUTS = $(ENGINE_FLOW)/backend.mk flow/common/backend.mk tools/repair.mk $(ENGINE_FLOW)/before_clock_tree.tcl \
  $(ENGINE_FLOW)/after_clock_tree.tcl flow/common/check_rows.tcl flow/common/read_constraints.tcl \
  flow/common/scan_reorder.tcl
$(ENGINE_BUILD)/digest/cts: FORCE | $(ENGINE_RESULTS)/3_place.odb
	$(call digest,$(CTS_INPUTS))

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_BUILD)/digest/cts
	$(ORFS_BACKEND) do-cts

cts: $(ENGINE_RESULTS)/4_cts.odb

$(ENGINE_BUILD)/digest/global-route: FORCE | $(ENGINE_RESULTS)/4_cts.odb
	$(call digest,flow/common/repair_global_route.tcl flow/common/recover_hold.tcl $(ENGINE_FLOW)/before_global_route.tcl)

$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_BUILD)/digest/global-route
	$(ORFS_BACKEND) do-5_1_grt

global-route: $(ENGINE_RESULTS)/5_1_grt.odb

ROUTE_INPUTS = flow/common/fill_rows.tcl flow/common/route_violations.tcl $(ENGINE_FLOW)/after_route.tcl
$(ENGINE_BUILD)/digest/route: FORCE | $(ENGINE_RESULTS)/5_1_grt.odb
	$(call digest,$(ROUTE_INPUTS))

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_BUILD)/digest/route
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ENGINE_RESULTS)/5_route.odb

$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb
	$(ORFS_BACKEND) do-finish

$(ENGINE_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_final.sdc: \
  $(ENGINE_RESULTS)/6_final.odb ;

final: $(ENGINE_RESULTS)/6_final.odb

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb
	$(ORFS_BACKEND) do-gds

gds: $(ENGINE_RESULTS)/6_final.gds

# timing, size and flavour mix at placement
$(ENGINE_BUILD)/reports/3_place.summary.txt: $(ENGINE_RESULTS)/3_place.odb flow/common/report_stage.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_place \
	  STAGE=3_place STAGE_SDC=3_place.sdc > /dev/null

timing-place: $(ENGINE_BUILD)/reports/3_place.summary.txt
	@cat $<

# the same after the tree (estimated wires), at global route and on the
# extracted final layout
$(ENGINE_BUILD)/reports/4_cts.summary.txt: PARASITICS = placement
$(ENGINE_BUILD)/reports/5_1_grt.summary.txt: PARASITICS = global_routing
$(ENGINE_BUILD)/reports/6_final.summary.txt: PARASITICS = spef
$(ENGINE_BUILD)/reports/6_final.summary.txt: $(foreach corner,slow fast,$(ENGINE_RESULTS)/6_final_$(corner).spef)
$(ENGINE_BUILD)/reports/%.summary.txt: $(ENGINE_RESULTS)/%.odb flow/common/report_stage.tcl
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$* \
	  STAGE=$* STAGE_SDC=$*.sdc PARASITICS=$(PARASITICS) > /dev/null

timing-cts: $(ENGINE_BUILD)/reports/4_cts.summary.txt
	@cat $<

timing-global-route: $(ENGINE_BUILD)/reports/5_1_grt.summary.txt
	@cat $<

timing-final: $(ENGINE_BUILD)/reports/6_final.summary.txt
	@cat $<

# DEF and a picture of the placed engine; the picture takes the open OpenROAD
$(ENGINE_RESULTS)/%.def: $(ENGINE_RESULTS)/%.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=def_$* STAGE=$* > /dev/null

$(ENGINE_BUILD)/reports/%.png: $(ENGINE_RESULTS)/%.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$(PICTURE_EXE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image_$* STAGE=$* > /dev/null

$(ENGINE_BUILD)/reports/engine-layout.png: $(ENGINE_RESULTS)/6_final.def flow/common/picture.tcl $(ENGINE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$(PICTURE_EXE) run \
	  RUN_SCRIPT=$(CURDIR)/$(ENGINE_FLOW)/picture.tcl RUN_LOG_NAME_STEM=picture_layout STAGE=6_final \
	  PICTURE_FILE=$(CURDIR)/$@ > /dev/null

engine-final-picture: $(ENGINE_BUILD)/reports/engine-layout.png

# equivalence of the globally placed netlist (scan stitched) with the RTL
EQUIV_BUDGET_S ?= 600
$(ENGINE_BUILD)/equiv/net.v: $(ENGINE_RESULTS)/3_3_place_gp.odb flow/common/write_check_netlist.tcl
	@mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_check_netlist.tcl RUN_LOG_NAME_STEM=check_netlist \
	  STAGE=3_3_place_gp CHECK_NETLIST=$(CURDIR)/$@ > /dev/null

equiv: $(ENGINE_BUILD)/equiv/net.v
	$(call prove,prs_engine,$(ENGINE_BUILD)/equiv,$(ENGINE_RTL),$<, \
	  $(SLOW_CELL_LIBS) $(ENGINE_MACRO_LIBS),$(ENGINE_BUILD)/synth/stages,$(EQUIV_BUDGET_S))

# hand-off views of the final engine
ENGINE_VIEWS := $(ENGINE_BUILD)/views
$(eval $(call view_rules,prs_engine,$(ENGINE_RESULTS),$(ENGINE_VIEWS),ORFS_BACKEND))

engine-lef: $(ENGINE_VIEWS)/prs_engine.lef
engine-liberty: $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/prs_engine_$(corner).lib)
engine-netlist: $(ENGINE_VIEWS)/prs_engine.v
engine-spef: $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/prs_engine_$(corner).spef)
engine-sdc: $(foreach mode,$(VIEW_MODES),$(ENGINE_VIEWS)/prs_engine_$(mode).sdc)
engine-views: gds $(call view_files,prs_engine,$(ENGINE_VIEWS))

views: engine-views

# the engine's sign-off run, about 20 minutes and 36 GB: one at a time;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
ENGINE_SIGNOFF ?= build/signoff/prs_engine
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff-engine: $(ENGINE_RESULTS)/6_final.gds $(ENGINE_RESULTS)/6_final.def
	signoff run signoff/prs_engine.toml -D engine=$(ENGINE_BUILD) --out $(ENGINE_SIGNOFF) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

include flow/prs_cluster/cluster.mk

# placed cells of each level's final database by what they serve, for the plan's size estimate
cell-breakdown:
	@for database in $(ENGINE_BUILD)/results/6_final.odb $(CLUSTER_BUILD)/results/6_final.odb; do \
	  echo "$$database"; \
	  BREAKDOWN_DATABASE=$$database $(LAYOUT_RUN) scripts/cell_breakdown.tcl 2>&1 | grep -E "^ +[0-9]+  |rror" || exit 1; \
	done

# both layout pictures into runs/ for the README and the run records
layout-pictures: $(ENGINE_BUILD)/reports/engine-layout.png $(CLUSTER_BUILD)/reports/cluster-layout.png
	cp $(ENGINE_BUILD)/reports/engine-layout.png runs/engine-layout.png
	cp $(CLUSTER_BUILD)/reports/cluster-layout.png runs/cluster-layout.png
include eco/eco.mk

# floorplan and scan targets of the placed engine
check-floorplan: $(ENGINE_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=$(CURDIR)/$< | grep -E "^(PASS|FAIL|check_floorplan)"

# CI: the engine through global placement, its checks in every mode, the
# floorplan targets and the equivalence proof
CHECK_MODES := flow func shift
check-global-place: $(ENGINE_RESULTS)/3_3_place_gp.odb flow/common/check_stage.tcl
	@for mode in $(CHECK_MODES); do \
	  if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_stage.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    STAGE=3_3_place_gp CHECK_MODE=$$mode | grep -E "^(FAULT|check_stage)" || exit 1; \
	done

ci-engine: check-global-place check-floorplan equiv timing-place $(ENGINE_RESULTS)/3_place.def
include scripts/ci.mk
include scripts/checks.mk
include scripts/trace.mk
include scripts/handoff.mk
