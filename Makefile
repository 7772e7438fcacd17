# Malimbe-PRS build
#
#   make synth | floorplan | place    the parse engine, into build/prs_engine
#   make views                        its abstract LEF and slow and fast Liberty
#   make ci-engine                    flow to placement, checks, equivalence of the
#                                     globally placed netlist

include tools/tools.mk
include flow/common/libraries.mk
include flow/common/cells.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
FORCE:
.PHONY: FORCE synth floorplan place global-place views check-floorplan ci-engine timing-place equiv \
  check-global-place engine-views
.SECONDARY:

ENGINE_BUILD ?= build/prs_engine
# the RTL files as the design description lists them
ENGINE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/prs_engine.json"))["files"]))')
ENGINE_SDC := constraints/prs_engine.sdc
ENGINE_FLOW := flow/prs_engine
ENGINE_NETLIST := $(ENGINE_BUILD)/synth/prs_engine.v
ENGINE_RESULTS := $(ENGINE_BUILD)/results

# Each stage's digest file is rewritten only when the content of its inputs
# changes, so that make redoes a stage on content, not on dates.
digest = @mkdir -p $(dir $@) && \
  { sha256sum $(sort $(1)); echo '$(strip $(2))'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
SYNTH_INPUTS = $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk \
  flow/common/cells.mk flow/common/libraries.mk
$(ENGINE_BUILD)/digest/synth: FORCE
	$(call digest,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_DONT_USE_CELLS))

$(ENGINE_NETLIST): $(ENGINE_BUILD)/digest/synth
	$(call synthesize,prs_engine,$(ENGINE_BUILD)/synth,$(ENGINE_RTL),$(ENGINE_SDC), \
	  $(SLOW_CELL_LIBS) $(ENGINE_MACRO_LIBS),$(CELL_LEFS) $(ENGINE_MACRO_LEFS),$(SYNTH_DONT_USE_CELLS))

synth: $(ENGINE_NETLIST)

# layout stages in the ORFS make flow, which runs each do- target unconditionally
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ENGINE_FLOW)/config.mk \
  PRS_NETLIST=$(CURDIR)/$(ENGINE_NETLIST) \
  RESULTS_DIR=$(CURDIR)/$(ENGINE_RESULTS) LOG_DIR=$(CURDIR)/$(ENGINE_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(ENGINE_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(ENGINE_BUILD)/objects \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS)

FLOORPLAN_INPUTS = $(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_FLOW)/config.mk \
  $(ENGINE_FLOW)/outline.tcl $(ENGINE_FLOW)/pins.tcl $(ENGINE_FLOW)/macros.tcl $(ENGINE_FLOW)/pdn.tcl \
  flow/common/asap7.mk flow/common/scan_swap.tcl
$(ENGINE_BUILD)/digest/floorplan: FORCE | $(ENGINE_NETLIST)
	$(call digest,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_BUILD)/digest/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan

floorplan: $(ENGINE_RESULTS)/2_floorplan.odb

GLOBAL_PLACE_INPUTS = $(ENGINE_BUILD)/digest/floorplan flow/common/scan_stitch.tcl
$(ENGINE_BUILD)/digest/global-place: FORCE | $(ENGINE_RESULTS)/2_floorplan.odb
	$(call digest,$(GLOBAL_PLACE_INPUTS))

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_BUILD)/digest/global-place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place: $(ENGINE_RESULTS)/3_3_place_gp.odb

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(ENGINE_RESULTS)/3_place.odb

# timing, size and flavour mix at placement
$(ENGINE_BUILD)/reports/3_place.summary.txt: $(ENGINE_RESULTS)/3_place.odb flow/common/report_stage.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_place \
	  STAGE=3_place STAGE_SDC=3_place.sdc > /dev/null

timing-place: $(ENGINE_BUILD)/reports/3_place.summary.txt
	@cat $<

# DEF and a picture of the placed engine; the picture takes the open OpenROAD
$(ENGINE_RESULTS)/%.def: $(ENGINE_RESULTS)/%.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=def_$* STAGE=$* > /dev/null

$(ENGINE_BUILD)/reports/%.png: $(ENGINE_RESULTS)/%.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$(PICTURE_EXE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image_$* STAGE=$* > /dev/null

# equivalence of the globally placed netlist (scan stitched) with the RTL
EQUIV_BUDGET_S ?= 600
$(ENGINE_BUILD)/equiv/net.v: $(ENGINE_RESULTS)/3_3_place_gp.odb flow/common/write_check_netlist.tcl
	@mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_check_netlist.tcl RUN_LOG_NAME_STEM=check_netlist \
	  STAGE=3_3_place_gp CHECK_NETLIST=$(CURDIR)/$@ > /dev/null

equiv: $(ENGINE_BUILD)/equiv/net.v
	$(call prove,prs_engine,$(ENGINE_BUILD)/equiv,$(ENGINE_RTL),$<, \
	  $(SLOW_CELL_LIBS) $(ENGINE_MACRO_LIBS),$(ENGINE_BUILD)/synth/stages,$(EQUIV_BUDGET_S))

# abstract and timing views for the cluster, one corner a session, from an SDC
# without the driving cell
ENGINE_VIEWS := $(ENGINE_BUILD)/views
$(ENGINE_BUILD)/digest/views: FORCE | $(ENGINE_RESULTS)/3_place.odb
	$(call digest,$(ENGINE_BUILD)/digest/global-place flow/common/write_views.tcl $(ENGINE_SDC))

$(ENGINE_VIEWS)/prs_engine_%.lib: $(ENGINE_BUILD)/digest/views
	@mkdir -p $(dir $@)
	PRS_TIMING_VIEW=1 $(ORFS) CORNERS=$* VIEWS_DIR=$(CURDIR)/$(ENGINE_VIEWS) STAGE=3_place \
	  RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* run > /dev/null

$(ENGINE_VIEWS)/prs_engine.lef: $(ENGINE_VIEWS)/prs_engine_slow.lib

engine-views: $(ENGINE_VIEWS)/prs_engine.lef $(ENGINE_VIEWS)/prs_engine_slow.lib $(ENGINE_VIEWS)/prs_engine_fast.lib

views: engine-views

include flow/prs_cluster/cluster.mk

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
