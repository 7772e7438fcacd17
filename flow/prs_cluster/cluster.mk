# Cluster top prs_cluster: synthesis and layout to placement, into build/prs_cluster
#
#   make cluster-synth | cluster-floorplan | cluster-place
#   make cluster-timing     timing, size and flavour mix at placement
#   make cluster-bumps      bump feed points for sign-off's [power] sources
#   make cluster-picture    picture of the placed cluster

.PHONY: cluster-synth cluster-floorplan cluster-global-place cluster-place cluster-timing \
  cluster-bumps cluster-picture

CLUSTER_BUILD ?= build/prs_cluster
CLUSTER_FLOW := flow/prs_cluster
CLUSTER_SDC := constraints/prs_cluster.sdc
CLUSTER_RTL ?= $(wildcard rtl/prs_cluster*.sv) rtl/prs_regfile_64x64.sv rtl/prs_clock_gate.sv
CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/prs_cluster.v
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results

# The engine enters as a hard macro, by the views of its placed database.
CLUSTER_ENGINE_VIEWS ?= build/prs_engine/views
CLUSTER_ENGINE_LEF := $(CLUSTER_ENGINE_VIEWS)/prs_engine.lef
CLUSTER_ENGINE_SLOW_LIB := $(CLUSTER_ENGINE_VIEWS)/prs_engine_slow.lib
CLUSTER_ENGINE_FAST_LIB := $(CLUSTER_ENGINE_VIEWS)/prs_engine_fast.lib
CLUSTER_ENGINE := $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_SLOW_LIB) $(CLUSTER_ENGINE_FAST_LIB)
CLUSTER_MACRO_LIBS := $(KIT_LIBS)/fakeregfile_64x64.lib $(CLUSTER_ENGINE_SLOW_LIB)
CLUSTER_MACRO_LEFS := $(KIT)/lef/fakeregfile_64x64.lef $(CLUSTER_ENGINE_LEF)

# CLUSTER_ENGINE_BUILD=0 takes the views as they stand and never asks the engine's flow,
# whose stages would otherwise run first whenever their inputs changed.
CLUSTER_ENGINE_BUILD ?= 1
ifeq ($(CLUSTER_ENGINE_BUILD),1)
CLUSTER_ENGINE_NEEDED := $(CLUSTER_ENGINE)
$(CLUSTER_ENGINE): | views
endif

# synthesis
CLUSTER_SYNTH_INPUTS = $(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_ENGINE) tools/synth.tcl tools/tools.mk \
  flow/common/cells.mk flow/common/libraries.mk
$(CLUSTER_BUILD)/digest/synth: FORCE | $(CLUSTER_ENGINE_NEEDED)
	$(call digest,$(CLUSTER_SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_DONT_USE_CELLS))

$(CLUSTER_NETLIST): $(CLUSTER_BUILD)/digest/synth
	$(call synthesize,prs_cluster,$(CLUSTER_BUILD)/synth,$(CLUSTER_RTL),$(CLUSTER_SDC), \
	  $(SLOW_CELL_LIBS) $(CLUSTER_MACRO_LIBS),$(CELL_LEFS) $(CLUSTER_MACRO_LEFS),$(SYNTH_DONT_USE_CELLS))
	@grep -h "FLOW-040" $(CLUSTER_BUILD)/synth/synth.log

cluster-synth: $(CLUSTER_NETLIST)

# layout stages in the ORFS make flow
CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CLUSTER_FLOW)/config.mk \
  PRS_NETLIST=$(CURDIR)/$(CLUSTER_NETLIST) \
  ENGINE_LEF=$(abspath $(CLUSTER_ENGINE_LEF)) ENGINE_SLOW_LIB=$(abspath $(CLUSTER_ENGINE_SLOW_LIB)) \
  ENGINE_FAST_LIB=$(abspath $(CLUSTER_ENGINE_FAST_LIB)) \
  RESULTS_DIR=$(CURDIR)/$(CLUSTER_RESULTS) LOG_DIR=$(CURDIR)/$(CLUSTER_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(CLUSTER_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(CLUSTER_BUILD)/objects \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS)

CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_NETLIST) $(CLUSTER_SDC) $(CLUSTER_ENGINE) $(CLUSTER_FLOW)/config.mk \
  $(CLUSTER_FLOW)/outline.tcl $(CLUSTER_FLOW)/macros.tcl $(CLUSTER_FLOW)/channels.tcl \
  $(CLUSTER_FLOW)/pdn.tcl $(CLUSTER_FLOW)/pdn_check.tcl $(CLUSTER_FLOW)/layer_rc.tcl \
  flow/common/asap7.mk flow/common/scan_swap.tcl
$(CLUSTER_BUILD)/digest/floorplan: FORCE | $(CLUSTER_NETLIST)
	$(call digest,$(CLUSTER_FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_BUILD)/digest/floorplan
	$(CLUSTER_ORFS) do-yosys do-1_synth do-floorplan

cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb

CLUSTER_GLOBAL_PLACE_INPUTS = $(CLUSTER_BUILD)/digest/floorplan $(CLUSTER_FLOW)/scan_chains.tcl \
  $(CLUSTER_FLOW)/pins.tcl
$(CLUSTER_BUILD)/digest/global-place: FORCE | $(CLUSTER_RESULTS)/2_floorplan.odb
	$(call digest,$(CLUSTER_GLOBAL_PLACE_INPUTS))

$(CLUSTER_RESULTS)/3_3_place_gp.odb: $(CLUSTER_BUILD)/digest/global-place
	$(CLUSTER_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cluster-global-place: $(CLUSTER_RESULTS)/3_3_place_gp.odb

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_RESULTS)/3_3_place_gp.odb
	$(CLUSTER_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cluster-place: $(CLUSTER_RESULTS)/3_place.odb

# timing, size and flavour mix at placement
$(CLUSTER_BUILD)/reports/3_place.summary.txt: $(CLUSTER_RESULTS)/3_place.odb flow/common/report_stage.tcl
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_place \
	  STAGE=3_place STAGE_SDC=3_place.sdc > /dev/null

cluster-timing: $(CLUSTER_BUILD)/reports/3_place.summary.txt
	@cat $<

# bump feed points, from the die and the M9 straps of the floorplan
$(CLUSTER_BUILD)/bumps.toml: $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_FLOW)/bumps.tcl
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/$(CLUSTER_FLOW)/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMP_DB=$(CURDIR)/$< BUMP_OUT=$(CURDIR)/$@ > /dev/null
	@grep "^# V" $@

cluster-bumps: $(CLUSTER_BUILD)/bumps.toml

# picture of the placed cluster; the picture takes the open OpenROAD
$(CLUSTER_RESULTS)/%.def: $(CLUSTER_RESULTS)/%.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=def_$* STAGE=$* > /dev/null

$(CLUSTER_BUILD)/reports/%.png: $(CLUSTER_RESULTS)/%.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ORFS) OPENROAD_EXE=$(PICTURE_EXE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image_$* STAGE=$* > /dev/null

cluster-picture: $(CLUSTER_BUILD)/reports/3_place.png
