# Cluster top prs_cluster: synthesis and layout to GDS, into build/prs_cluster
#
#   make cluster-synth | cluster-floorplan | cluster-place
#   make cluster-cts | cluster-global-route | cluster-route | cluster-final | cluster-gds
#   make cluster-timing     timing, size and flavour mix at placement (cluster-timing-cts,
#                           -global-route and -final for the later stages)
#   make cluster-early      early sign-off run on the placed DEF, into CI_OUT
#   make cluster-check-floorplan   floorplan and scan targets of the placed cluster
#   make check-bad-pin-edges       the same check on a copy with the scan pins on the south edge
#   make cluster-views      hand-off views: GDS, LEF, Liberty and SPEF at each corner, netlist,
#                           SDC by mode
#   make cluster-bumps      bump feed points for sign-off's [power] sources
#   make cluster-check-bumps       the committed feed points against the generator's
#   make signoff-cluster    the cluster's whole sign-off run
#   make cluster-picture    picture of the placed cluster (cluster-final-picture: one
#                           of the final layout)

.PHONY: cluster-synth cluster-floorplan cluster-global-place cluster-place cluster-timing \
  cluster-cts cluster-global-route cluster-route cluster-final cluster-gds cluster-timing-cts \
  cluster-timing-global-route cluster-timing-final cluster-early cluster-check-floorplan \
  cluster-bumps cluster-check-bumps cluster-picture cluster-final-picture cluster-views signoff-cluster \
  cluster-hold-buffers cluster-clock-arrivals check-bad-pin-edges

CLUSTER_BUILD ?= build/prs_cluster
CLUSTER_FLOW := flow/prs_cluster
CLUSTER_SDC := constraints/prs_cluster.sdc
CLUSTER_RTL ?= $(wildcard rtl/prs_cluster*.sv) rtl/prs_regfile_64x64.sv rtl/prs_clock_gate.sv
CLUSTER_NETLIST := $(CLUSTER_BUILD)/synth/prs_cluster.v
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results

# The engine enters as a hard macro, by the views of its final database.
CLUSTER_ENGINE_VIEWS ?= build/prs_engine/views
CLUSTER_ENGINE_LEF := $(CLUSTER_ENGINE_VIEWS)/prs_engine.lef
CLUSTER_ENGINE_SLOW_LIB := $(CLUSTER_ENGINE_VIEWS)/prs_engine_slow.lib
CLUSTER_ENGINE_FAST_LIB := $(CLUSTER_ENGINE_VIEWS)/prs_engine_fast.lib
CLUSTER_ENGINE_TYPICAL_LIB := $(CLUSTER_ENGINE_VIEWS)/prs_engine_typical.lib
CLUSTER_ENGINE_GDS ?= build/prs_engine/results/6_final.gds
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

cluster-synth: $(CLUSTER_NETLIST)

# run-time copies of the kit's cell LEFs without the one-site filler
CLUSTER_CELL_LEFS := $(CLUSTER_BUILD)/kit
CLUSTER_CELL_LEF_COPIES := $(foreach flavour,L R SL,$(CLUSTER_CELL_LEFS)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
$(CLUSTER_CELL_LEFS)/%.lef: $(KIT)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '$$1 == "MACRO" && $$2 ~ /^FILLERxp5_/ {skip = 1} !skip {print} \
	  skip && $$1 == "END" && $$2 ~ /^FILLERxp5_/ {skip = 0}' $< > $@

# layout stages in the ORFS make flow; from the clock tree on, backend.mk adds its
# settings to config.mk
cluster_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CLUSTER_FLOW)/$(1) \
  PRS_NETLIST=$(CURDIR)/$(CLUSTER_NETLIST) PRS_CELL_LEFS=$(CURDIR)/$(CLUSTER_CELL_LEFS) \
  ENGINE_LEF=$(abspath $(CLUSTER_ENGINE_LEF)) ENGINE_SLOW_LIB=$(abspath $(CLUSTER_ENGINE_SLOW_LIB)) \
  ENGINE_FAST_LIB=$(abspath $(CLUSTER_ENGINE_FAST_LIB)) \
  ENGINE_TYPICAL_LIB=$(abspath $(CLUSTER_ENGINE_TYPICAL_LIB)) ENGINE_GDS=$(abspath $(CLUSTER_ENGINE_GDS)) \
  CLUSTER_TOOL_SETTINGS=$(CURDIR)/tools/cluster_layout.tcl \
  RESULTS_DIR=$(CURDIR)/$(CLUSTER_RESULTS) LOG_DIR=$(CURDIR)/$(CLUSTER_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(CLUSTER_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(CLUSTER_BUILD)/objects \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS)
CLUSTER_ORFS = $(call cluster_orfs,config.mk)
CLUSTER_ORFS_BACKEND = $(call cluster_orfs,backend.mk)

CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_NETLIST) $(CLUSTER_SDC) $(CLUSTER_ENGINE) $(CLUSTER_FLOW)/config.mk \
  $(CLUSTER_FLOW)/outline.tcl $(CLUSTER_FLOW)/macros.tcl \
  $(CLUSTER_FLOW)/pdn.tcl $(CLUSTER_FLOW)/pdn_check.tcl $(CLUSTER_FLOW)/layer_rc.tcl \
  $(CLUSTER_FLOW)/after_floorplan.tcl tools/cluster_layout.tcl flow/common/asap7.mk \
  flow/common/cell_lefs.mk flow/common/scan_swap.tcl $(CLUSTER_CELL_LEF_COPIES)
$(CLUSTER_BUILD)/digest/floorplan: FORCE | $(CLUSTER_NETLIST) $(CLUSTER_CELL_LEF_COPIES)
	$(call digest,$(CLUSTER_FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_BUILD)/digest/floorplan
	$(CLUSTER_ORFS) do-yosys do-1_synth do-floorplan

cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb

CLUSTER_GLOBAL_PLACE_INPUTS = $(CLUSTER_BUILD)/digest/floorplan $(CLUSTER_FLOW)/scan_chains.tcl \
  $(CLUSTER_FLOW)/pins.tcl $(CLUSTER_FLOW)/before_resize.tcl $(CLUSTER_FLOW)/after_resize.tcl \
  flow/common/spares.tcl flow/common/spare_sites.py
$(CLUSTER_BUILD)/digest/global-place: FORCE | $(CLUSTER_RESULTS)/2_floorplan.odb
	$(call digest,$(CLUSTER_GLOBAL_PLACE_INPUTS))

$(CLUSTER_RESULTS)/3_3_place_gp.odb: $(CLUSTER_BUILD)/digest/global-place
	$(CLUSTER_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cluster-global-place: $(CLUSTER_RESULTS)/3_3_place_gp.odb

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_RESULTS)/3_3_place_gp.odb
	$(CLUSTER_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cluster-place: $(CLUSTER_RESULTS)/3_place.odb

# clock tree, routing and finishing, with the settings of backend.mk
CLUSTER_CTS_INPUTS = $(CLUSTER_FLOW)/backend.mk flow/common/backend.mk tools/repair.mk $(CLUSTER_FLOW)/before_clock_tree.tcl \
  $(CLUSTER_FLOW)/after_clock_tree.tcl flow/common/check_rows.tcl flow/common/read_constraints.tcl \
  flow/common/scan_reorder.tcl
$(CLUSTER_BUILD)/digest/cts: FORCE | $(CLUSTER_RESULTS)/3_place.odb
	$(call digest,$(CLUSTER_CTS_INPUTS))

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_BUILD)/digest/cts
	$(CLUSTER_ORFS_BACKEND) do-cts

cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb

$(CLUSTER_BUILD)/digest/global-route: FORCE | $(CLUSTER_RESULTS)/4_cts.odb
	$(call digest,$(CLUSTER_FLOW)/before_global_route.tcl $(CLUSTER_FLOW)/repair_global_route.tcl \
	  flow/common/nets_over_slew.tcl flow/common/recover_hold.tcl)

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_BUILD)/digest/global-route
	$(CLUSTER_ORFS_BACKEND) do-5_1_grt

cluster-global-route: $(CLUSTER_RESULTS)/5_1_grt.odb

$(CLUSTER_BUILD)/digest/route: FORCE | $(CLUSTER_RESULTS)/5_1_grt.odb
	$(call digest,flow/common/fill_rows.tcl $(CLUSTER_FLOW)/repair_routes.tcl flow/common/nets_over_slew.tcl \
	  flow/common/route_violations.tcl)

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_RESULTS)/5_1_grt.odb $(CLUSTER_BUILD)/digest/route
	$(CLUSTER_ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

cluster-route: $(CLUSTER_RESULTS)/5_route.odb

$(CLUSTER_RESULTS)/6_final.odb: $(CLUSTER_RESULTS)/5_route.odb
	$(CLUSTER_ORFS_BACKEND) do-finish

$(CLUSTER_RESULTS)/6_final.def $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_RESULTS)/6_final.sdc: \
  $(CLUSTER_RESULTS)/6_final.odb ;

cluster-final: $(CLUSTER_RESULTS)/6_final.odb

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_ENGINE_GDS)
	$(CLUSTER_ORFS_BACKEND) do-gds

cluster-gds: $(CLUSTER_RESULTS)/6_final.gds

# hand-off views of the final cluster for chip integration
CLUSTER_VIEWS := $(CLUSTER_BUILD)/views
$(eval $(call view_rules,prs_cluster,$(CLUSTER_RESULTS),$(CLUSTER_VIEWS),CLUSTER_ORFS_BACKEND))

cluster-views: cluster-gds $(call view_files,prs_cluster,$(CLUSTER_VIEWS))

# timing, size and flavour mix at placement, after the tree (estimated wires), at
# global route and on the extracted final layout
$(CLUSTER_BUILD)/reports/3_place.summary.txt: $(CLUSTER_RESULTS)/3_place.odb flow/common/report_stage.tcl
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_place \
	  STAGE=3_place STAGE_SDC=3_place.sdc > /dev/null

$(CLUSTER_BUILD)/reports/4_cts.summary.txt: CLUSTER_PARASITICS = placement
$(CLUSTER_BUILD)/reports/5_1_grt.summary.txt: CLUSTER_PARASITICS = global_routing
$(CLUSTER_BUILD)/reports/6_final.summary.txt: CLUSTER_PARASITICS = spef
$(CLUSTER_BUILD)/reports/6_final.summary.txt: $(foreach corner,slow fast,$(CLUSTER_RESULTS)/6_final_$(corner).spef)
$(CLUSTER_BUILD)/reports/%.summary.txt: $(CLUSTER_RESULTS)/%.odb flow/common/report_stage.tcl
	$(CLUSTER_ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$* \
	  STAGE=$* STAGE_SDC=$*.sdc PARASITICS=$(CLUSTER_PARASITICS) > /dev/null

cluster-timing: $(CLUSTER_BUILD)/reports/3_place.summary.txt
	@cat $<

cluster-timing-cts: $(CLUSTER_BUILD)/reports/4_cts.summary.txt
	@cat $<

cluster-timing-global-route: $(CLUSTER_BUILD)/reports/5_1_grt.summary.txt
	@cat $<

cluster-timing-final: $(CLUSTER_BUILD)/reports/6_final.summary.txt
	@cat $<

# Early sign-off of the placed cluster, for CI. It takes the engine's views as
# they stand, since building them runs the engine to GDS; without them, the
# cluster's flow stops at synthesis.
CI_OUT ?= build/signoff/prs_cluster.early
cluster-early:
	$(MAKE) --no-print-directory CLUSTER_ENGINE_BUILD=0 $(CLUSTER_RESULTS)/3_place.def
	signoff run signoff/prs_cluster.toml --early $(CLUSTER_RESULTS)/3_place.def -j $(THREADS) --out $(CI_OUT)

# the cluster's sign-off run, about 40 minutes: one at a time
CLUSTER_SIGNOFF ?= build/signoff/prs_cluster
signoff-cluster: $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_RESULTS)/6_final.def
	signoff run signoff/prs_cluster.toml --out $(CLUSTER_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# floorplan and scan targets of the placed cluster
cluster-check-floorplan: $(CLUSTER_RESULTS)/3_place.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=$(CURDIR)/$< | grep -E "^(PASS|FAIL|check_floorplan)"

# The check must pass on the placed cluster and fail on a copy whose scan pins stand on
# the south edge. Both runs keep their logs and results in the bad input's folder.
PIN_EDGES_DATABASE ?= $(CHECK_CLUSTER_BUILD)/results/3_place.odb
PIN_EDGES_BAD = $(BAD)/pin_edges
pin_edges_check = $(CLUSTER_ORFS) run RESULTS_DIR=$(abspath $(PIN_EDGES_BAD)/$(1)) \
  LOG_DIR=$(abspath $(PIN_EDGES_BAD)/$(1)) REPORTS_DIR=$(abspath $(PIN_EDGES_BAD)/$(1)) \
  OBJECTS_DIR=$(abspath $(PIN_EDGES_BAD)/$(1)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$(abspath $(2))
check-bad-pin-edges:
	@mkdir -p $(PIN_EDGES_BAD)
	@$(call pin_edges_check,placed,$(PIN_EDGES_DATABASE)) > $(PIN_EDGES_BAD)/placed.log 2>&1 || \
	  { grep -E "^FAIL " $(PIN_EDGES_BAD)/placed.log; \
	    echo "FAIL pin_edges: the floorplan check fails on $(PIN_EDGES_DATABASE), see $(PIN_EDGES_BAD)/placed.log"; exit 1; }
	@grep -E "^PASS pin_edges" $(PIN_EDGES_BAD)/placed.log
	CHECK_DATABASE=$(PIN_EDGES_DATABASE) MOVE_PORTS='scan_*' MOVE_EDGE=south \
	  MOVE_OUTPUT=$(abspath $(PIN_EDGES_BAD))/scan_south.odb $(LAYOUT_RUN) tests/cases/move_pin_group.tcl \
	  > $(PIN_EDGES_BAD)/move.log 2>&1 || { tail -n 5 $(PIN_EDGES_BAD)/move.log; exit 1; }
	$(call expect_fail,the scan pins on the south edge,^FAIL pin_edges/north: ([0-9]+) of \1 signal pins of scan_\* off the north edge$(comma) first scan_[^ ]+ on south$$, \
	  $(call pin_edges_check,scan_south,$(PIN_EDGES_BAD)/scan_south.odb))

# bump feed points, from the die and the M9 straps of the floorplan
$(CLUSTER_BUILD)/bumps.toml: $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_FLOW)/bumps.tcl
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/$(CLUSTER_FLOW)/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMP_DB=$(CURDIR)/$< BUMP_OUT=$(CURDIR)/$@ > /dev/null
	@grep "^# V" $@

cluster-bumps: $(CLUSTER_BUILD)/bumps.toml

# signoff/prs_cluster.bumps.toml is committed as the generator wrote it
CLUSTER_BUMPS ?= signoff/prs_cluster.bumps.toml
cluster-check-bumps: $(CLUSTER_BUILD)/bumps.toml
	@if cmp -s $< $(CLUSTER_BUMPS); then \
	  echo "PASS bumps: $(CLUSTER_BUMPS) is the generator's output"; \
	else \
	  echo "FAIL bumps: $(CLUSTER_BUMPS) differs from $<"; exit 1; \
	fi

# DEF of a stage, and a picture of it; the picture takes the open OpenROAD
$(CLUSTER_RESULTS)/%.def: $(CLUSTER_RESULTS)/%.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=def_$* STAGE=$* > /dev/null

$(CLUSTER_BUILD)/reports/%.png: $(CLUSTER_RESULTS)/%.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ORFS) OPENROAD_EXE=$(PICTURE_EXE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image_$* STAGE=$* > /dev/null

cluster-picture: $(CLUSTER_BUILD)/reports/3_place.png

# the picture of the final layout for the README and the run records
$(CLUSTER_BUILD)/reports/cluster-layout.png: $(CLUSTER_RESULTS)/6_final.def flow/common/picture.tcl $(CLUSTER_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ORFS) OPENROAD_EXE=$(PICTURE_EXE) run \
	  RUN_SCRIPT=$(CURDIR)/$(CLUSTER_FLOW)/picture.tcl RUN_LOG_NAME_STEM=picture_layout STAGE=6_final \
	  PICTURE_FILE=$(CURDIR)/$@ > /dev/null

cluster-final-picture: $(CLUSTER_BUILD)/reports/cluster-layout.png

# hold buffers of the routed cluster, by what launches into them and what they feed
cluster-hold-buffers: $(CLUSTER_RESULTS)/6_final.odb
	@mkdir -p $(CLUSTER_BUILD)/reports
	HOLD_DATABASE=$(CLUSTER_RESULTS)/6_final.odb $(LAYOUT_RUN) scripts/hold_buffers.tcl \
	  > $(CLUSTER_BUILD)/reports/hold_buffers.log 2>&1 || { tail -5 $(CLUSTER_BUILD)/reports/hold_buffers.log; exit 1; }
	@grep -E "^ +[0-9]+  " $(CLUSTER_BUILD)/reports/hold_buffers.log | head -20

# clock arrival from the clock pins at each corner, one corner a session, on the
# parasitics of a sign-off run: $(call clock_arrivals,DATABASE,SIGNOFF_DIR,ENGINE_VIEWS,OUT)
clock_arrivals = @mkdir -p $(4) && status=0; \
  for corner in SS TT FF; do \
    case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; esac; \
    ARRIVAL_LIBS="$(subst _SS_,_$${corner}_,$(SLOW_CELL_LIBS)) $(KIT_LIBS)/fakeregfile_64x64.lib $(3)/prs_engine_$$view.lib" \
    ARRIVAL_DATABASE=$(1) ARRIVAL_SPEF=$(2)/parasitics/$$corner.spef ARRIVAL_SDC=$(CLUSTER_SDC) \
      $(LAYOUT_RUN) scripts/clock_arrivals.tcl > $(4)/$$corner.log 2>&1 || status=1; \
    echo "$$corner"; grep -E "pins  mean|^FAIL" $(4)/$$corner.log || { echo "FAIL clock arrivals $$corner: no figures"; status=1; }; \
  done; exit $$status

cluster-clock-arrivals:
	$(call clock_arrivals,$(CLUSTER_RESULTS)/6_final.odb,$(CLUSTER_SIGNOFF),$(CLUSTER_ENGINE_VIEWS),$(CLUSTER_BUILD)/reports/clock_arrivals)
