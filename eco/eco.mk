# Kit update ECO of the engine and the cluster, each on a copy of its frozen routed database
#
#   make eco-kit                  kit update, checked against the installed kit
#   make eco-checks-fail          the own checks, each on its bad input
#   make eco-engine               the ECO'd engine's database, DEF, netlist and GDS
#   make eco-views                its GDS, abstract, Liberty, SPEF, netlist and SDC by mode
#   make eco-signoff              its whole sign-off run, one at a time
#   make eco-cluster              the ECO'd cluster, on the ECO'd engine's views and GDS
#   make eco-cluster-views        its views, as the engine's
#   make eco-cluster-signoff      its whole sign-off run, one at a time
#   make eco-cluster-checks-fail  the cluster ECO on a remap table that keeps an xp cell
#   make eco-cluster-room         the base cluster's room beside its xp cells

.PHONY: eco-kit eco-checks-fail eco-engine eco-signoff

ECO_BUILD ?= build/eco_engine
include eco/engine_settings.mk eco/cluster_settings.mk
ECO_KIT := $(ECO_BUILD)/kit
ECO_RESULTS := $(ECO_BUILD)/results
ECO_START := $(ECO_BUILD)/start

# kit update
ECO_KIT_FILES := $(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/setRC.tcl $(ECO_KIT)/banned_cells.txt \
  $(ECO_KIT)/dont_use.txt $(foreach flavour,L R SL,$(ECO_KIT)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ECO_CLUSTER_BUILD ?= build/eco_cluster
ECO_CLUSTER_KIT := $(ECO_CLUSTER_BUILD)/kit
$(ECO_KIT)/check.log $(ECO_CLUSTER_KIT)/check.log: %/check.log: eco/kit_update.py eco/check_kit.py \
  eco/check_remap.py eco/remap.txt
	python3 eco/kit_update.py --out $*
	python3 eco/check_kit.py --updated $* > $@.new
	python3 eco/check_remap.py --table eco/remap.txt >> $@.new
	mv $@.new $@
	@cat $@

$(ECO_KIT_FILES): $(ECO_KIT)/check.log ;

eco-kit: $(ECO_KIT)/check.log

# Each own check must fail on its bad input: a rules file scaled on every
# metal and in the resistance tables, a remap entry with one input in the
# wrong group, and a table that keeps an xp cell, on which the ECO stops.
ECO_BAD := $(ECO_BUILD)/bad
eco-checks-fail: $(ECO_KIT)/check.log $(ECO_START)/6_final.odb
	@mkdir -p $(ECO_BAD)
	awk -f tests/cases/rcx_scaled_everywhere.awk $(KIT)/rcx_patterns.rules > $(ECO_BAD)/rcx_patterns.rules
	@if python3 eco/check_kit.py --updated $(ECO_KIT) --rules $(ECO_BAD)/rcx_patterns.rules \
	  > $(ECO_BAD)/check_kit.log; then echo "check_kit passed a wrongly scaled file"; exit 1; fi
	@tail -1 $(ECO_BAD)/check_kit.log
	@if python3 eco/check_remap.py --table eco/remap.txt --table tests/cases/remap_wrong_group.txt \
	  > $(ECO_BAD)/check_remap.log; then echo "check_remap passed a wrong entry"; exit 1; fi
	@tail -2 $(ECO_BAD)/check_remap.log
	cat eco/remap.txt tests/cases/remap_keeps_xp.txt > $(ECO_BAD)/remap.txt
	@if $(eco_orfs) RESULTS_DIR=$(CURDIR)/$(ECO_BAD)/results LOG_DIR=$(CURDIR)/$(ECO_BAD)/logs \
	  REPORTS_DIR=$(CURDIR)/$(ECO_BAD)/reports ECO_REMAP=$(CURDIR)/$(ECO_BAD)/remap.txt \
	  run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null 2>&1; then \
	  echo "the ECO passed with xp cells left"; exit 1; fi
	@grep -h "FLW-0937" $(ECO_BAD)/logs/eco.log

# The frozen database, copied so that nothing is written beside it. The copy
# names no make target of the base build, which would otherwise be remade
# whenever its inputs change; it is made again when the frozen DEF's content
# changes, so that a base built again is not left behind a start copy of the
# old one.
ECO_FROZEN := $(ENGINE_RESULTS)
$(ECO_BUILD)/digest/start: FORCE
	+$(call digest,$(ECO_FROZEN)/6_final.def)

$(ECO_START)/6_final.odb $(ECO_START)/6_final.def &: $(ECO_BUILD)/digest/start
	@for file in 6_final.odb 6_final.def; do \
	  test -f $(ECO_FROZEN)/$$file || { echo "eco: $(ECO_FROZEN)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_START)
	cp $(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/6_final.def $(ECO_START)/

# Sign-off reads the start through the updated cell LEFs, which lack the xp
# cells, so it gets the frozen DEF as a database with the kit's library.
$(ECO_START)/6_final_open.odb: $(ECO_START)/6_final.def eco/start_db.tcl
	START_LEFS="$(CELL_LEFS) $(ENGINE_MACRO_LEFS)" START_DEF=$< START_DB=$@ \
	  openroad -exit -no_init -threads $(ECO_THREADS) eco/start_db.tcl > $(ECO_START)/start_db.log 2>&1 \
	  || { tail $(ECO_START)/start_db.log; exit 1; }

# The stock make flow runs the ECO with the engine's own settings, and the
# kit update's cell LEFs, layer RC and extraction rules.
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ENGINE_FLOW)/backend.mk \
  PRS_NETLIST=$(CURDIR)/$(ENGINE_NETLIST) PRS_CELL_LEFS=$(CURDIR)/$(ECO_KIT) \
  RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) LOG_DIR=$(CURDIR)/$(ECO_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(ECO_BUILD)/objects \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ECO_THREADS) $(ECO_ENGINE_SETTINGS) \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(ECO_KIT)/setRC.tcl RCX_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns.rules \
  ECO_KIT=$(CURDIR)/$(ECO_KIT) ECO_START=$(CURDIR)/$(ECO_START)/6_final.odb ECO_REMAP=$(CURDIR)/eco/remap.txt

# Every file that holds a setting or script of an ECO, by content as the base
# flow's stages. The digest is also written under make -n, so that a dry run
# shows whether the ECO would be made again.
ECO_COMMON_INPUTS = eco/eco.mk eco/kit_eco.tcl flow/common/backend.mk flow/common/asap7.mk \
  flow/common/cell_lefs.mk flow/common/fill_rows.tcl flow/common/check_rows.tcl \
  flow/common/read_constraints.tcl flow/common/nets_over_slew.tcl flow/common/route_violations.tcl
ECO_INPUTS = $(ECO_COMMON_INPUTS) eco/engine_settings.mk $(ENGINE_FLOW)/backend.mk $(ENGINE_FLOW)/config.mk \
  $(ENGINE_FLOW)/before_global_route.tcl $(ENGINE_SDC)
$(ECO_BUILD)/digest/eco: FORCE
	+$(call digest,$(ECO_INPUTS),$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(ECO_THREADS) $(ECO_ENGINE_SETTINGS))

$(ECO_RESULTS)/6_final.odb: $(ECO_START)/6_final.odb $(ECO_KIT)/check.log $(ECO_BUILD)/digest/eco
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null
	@cat $(ECO_BUILD)/reports/eco_figures.txt

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(eco_orfs) do-gds > $(ECO_BUILD)/logs/gds.log

eco-engine: $(ECO_RESULTS)/6_final.gds $(ECO_START)/6_final_open.odb

# hand-off views of the ECO'd engine, as the base flow writes them
ECO_VIEWS := $(ECO_BUILD)/views
$(eval $(call view_rules,prs_engine,$(ECO_RESULTS),$(ECO_VIEWS),eco_orfs))

.PHONY: eco-views
eco-views: $(call view_files,prs_engine,$(ECO_VIEWS))

# sign-off of the ECO'd engine, about 20 minutes and 36 GB: one at a time
ECO_SIGNOFF ?= build/signoff/prs_engine_eco
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_START)/6_final_open.odb
	signoff run signoff/prs_engine_eco.toml --out $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# The cluster's ECO reads the ECO'd engine's views and GDS as they stand:
# they are no prerequisites here, so that nothing of the engine is rebuilt.
ECO_CLUSTER_RESULTS := $(ECO_CLUSTER_BUILD)/results
ECO_CLUSTER_START := $(ECO_CLUSTER_BUILD)/start
ECO_CLUSTER_FROZEN ?= $(CLUSTER_RESULTS)
ECO_ENGINE_VIEWS ?= $(ECO_VIEWS)
ECO_ENGINE_GDS ?= $(ECO_RESULTS)/6_final.gds
ECO_ENGINE_FILES := $(ECO_ENGINE_VIEWS)/prs_engine.lef $(ECO_ENGINE_GDS) \
  $(foreach corner,slow typical fast,$(ECO_ENGINE_VIEWS)/prs_engine_$(corner).lib)

.PHONY: eco-cluster-kit eco-cluster eco-cluster-signoff
eco-cluster-kit: $(ECO_CLUSTER_KIT)/check.log

# frozen database, DEF and synthesized netlist of the cluster, copied once
ECO_CLUSTER_START_FILES := $(ECO_CLUSTER_START)/6_final.odb $(ECO_CLUSTER_START)/6_final.def \
  $(ECO_CLUSTER_START)/prs_cluster.v
$(ECO_CLUSTER_BUILD)/digest/start: FORCE
	+$(call digest,$(ECO_CLUSTER_FROZEN)/6_final.def $(CLUSTER_NETLIST))

$(ECO_CLUSTER_START_FILES) &: $(ECO_CLUSTER_BUILD)/digest/start
	@for file in $(ECO_CLUSTER_FROZEN)/6_final.odb $(ECO_CLUSTER_FROZEN)/6_final.def $(CLUSTER_NETLIST); do \
	  test -f $$file || { echo "eco: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_CLUSTER_START)
	cp $(ECO_CLUSTER_FROZEN)/6_final.odb $(ECO_CLUSTER_FROZEN)/6_final.def $(CLUSTER_NETLIST) $(ECO_CLUSTER_START)/

$(ECO_CLUSTER_START)/6_final_open.odb: $(ECO_CLUSTER_START)/6_final.def eco/start_db.tcl
	START_LEFS="$(CELL_LEFS) $(KIT)/lef/fakeregfile_64x64.lef $(ECO_ENGINE_VIEWS)/prs_engine.lef" \
	  START_DEF=$< START_DB=$@ openroad -exit -no_init -threads $(ECO_THREADS) eco/start_db.tcl \
	  > $(ECO_CLUSTER_START)/start_db.log 2>&1 || { tail $(ECO_CLUSTER_START)/start_db.log; exit 1; }

# The stock make flow runs the ECO with the cluster's settings, the kit
# update, the ECO'd engine, and the ECO settings of eco/cluster_settings.mk.
eco_cluster_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CLUSTER_FLOW)/backend.mk \
  PRS_NETLIST=$(CURDIR)/$(ECO_CLUSTER_START)/prs_cluster.v PRS_CELL_LEFS=$(CURDIR)/$(ECO_CLUSTER_KIT) \
  ENGINE_LEF=$(abspath $(ECO_ENGINE_VIEWS)/prs_engine.lef) \
  ENGINE_SLOW_LIB=$(abspath $(ECO_ENGINE_VIEWS)/prs_engine_slow.lib) \
  ENGINE_FAST_LIB=$(abspath $(ECO_ENGINE_VIEWS)/prs_engine_fast.lib) \
  ENGINE_TYPICAL_LIB=$(abspath $(ECO_ENGINE_VIEWS)/prs_engine_typical.lib) \
  ENGINE_GDS=$(abspath $(ECO_ENGINE_GDS)) CLUSTER_TOOL_SETTINGS=$(CURDIR)/tools/cluster_layout.tcl \
  RESULTS_DIR=$(CURDIR)/$(ECO_CLUSTER_RESULTS) LOG_DIR=$(CURDIR)/$(ECO_CLUSTER_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_CLUSTER_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(ECO_CLUSTER_BUILD)/objects \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ECO_CLUSTER_THREADS) $(ECO_CLUSTER_SETTINGS) $(ECO_CLUSTER_ARGS) \
  LAYER_PARASITICS_FILE=$(CURDIR)/eco/cluster_layer_rc.tcl \
  RCX_RULES=$(CURDIR)/$(ECO_CLUSTER_KIT)/rcx_patterns.rules ECO_KIT=$(CURDIR)/$(ECO_CLUSTER_KIT) \
  ECO_START=$(CURDIR)/$(ECO_CLUSTER_START)/6_final.odb ECO_REMAP=$(CURDIR)/eco/remap.txt

eco_engine_check = @for file in $(ECO_ENGINE_FILES); do \
  test -f $$file || { echo "eco: $$file is missing, make eco-views first"; exit 1; }; done

ECO_CLUSTER_INPUTS = $(ECO_COMMON_INPUTS) eco/cluster_settings.mk eco/cluster_layer_rc.tcl tools/repair.mk \
  $(CLUSTER_FLOW)/backend.mk $(CLUSTER_FLOW)/config.mk $(CLUSTER_FLOW)/before_global_route.tcl $(CLUSTER_SDC) \
  $(ECO_ENGINE_FILES)
$(ECO_CLUSTER_BUILD)/digest/eco: FORCE
	+$(call digest,$(ECO_CLUSTER_INPUTS),$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(ECO_CLUSTER_THREADS) $(ECO_CLUSTER_SETTINGS) $(ECO_CLUSTER_ARGS))

$(ECO_CLUSTER_RESULTS)/6_final.odb: $(ECO_CLUSTER_START)/6_final.odb $(ECO_CLUSTER_KIT)/check.log \
  $(ECO_CLUSTER_BUILD)/digest/eco
	$(eco_engine_check)
	$(eco_cluster_orfs) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null
	@cat $(ECO_CLUSTER_BUILD)/reports/eco_figures.txt

$(ECO_CLUSTER_RESULTS)/6_final.def $(ECO_CLUSTER_RESULTS)/6_final.v: $(ECO_CLUSTER_RESULTS)/6_final.odb ;

$(ECO_CLUSTER_RESULTS)/6_final.gds: $(ECO_CLUSTER_RESULTS)/6_final.def
	$(eco_engine_check)
	$(eco_cluster_orfs) do-gds > $(ECO_CLUSTER_BUILD)/logs/gds.log

eco-cluster: $(ECO_CLUSTER_RESULTS)/6_final.gds $(ECO_CLUSTER_START)/6_final_open.odb

# hand-off views of the ECO'd cluster
ECO_CLUSTER_VIEWS := $(ECO_CLUSTER_BUILD)/views
$(eval $(call view_rules,prs_cluster,$(ECO_CLUSTER_RESULTS),$(ECO_CLUSTER_VIEWS),eco_cluster_orfs))

.PHONY: eco-cluster-views
eco-cluster-views: $(call view_files,prs_cluster,$(ECO_CLUSTER_VIEWS))

# sign-off of the ECO'd cluster, about 35 minutes: one at a time
ECO_CLUSTER_SIGNOFF ?= build/signoff/prs_cluster_eco
eco-cluster-signoff: $(ECO_CLUSTER_RESULTS)/6_final.gds $(ECO_CLUSTER_START)/6_final_open.odb
	signoff run signoff/prs_cluster_eco.toml --out $(ECO_CLUSTER_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# On the cluster too, the ECO must stop when the remap table keeps an xp cell.
ECO_CLUSTER_BAD := $(ECO_CLUSTER_BUILD)/bad
.PHONY: eco-cluster-checks-fail
eco-cluster-checks-fail: $(ECO_CLUSTER_KIT)/check.log $(ECO_CLUSTER_START)/6_final.odb
	$(eco_engine_check)
	@mkdir -p $(ECO_CLUSTER_BAD)
	cat eco/remap.txt tests/cases/remap_keeps_xp.txt > $(ECO_CLUSTER_BAD)/remap.txt
	@if $(eco_cluster_orfs) RESULTS_DIR=$(CURDIR)/$(ECO_CLUSTER_BAD)/results \
	  LOG_DIR=$(CURDIR)/$(ECO_CLUSTER_BAD)/logs REPORTS_DIR=$(CURDIR)/$(ECO_CLUSTER_BAD)/reports \
	  ECO_REMAP=$(CURDIR)/$(ECO_CLUSTER_BAD)/remap.txt \
	  run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null 2>&1; then \
	  echo "the cluster's ECO passed with xp cells left"; exit 1; fi
	@grep -h "FLW-0937" $(ECO_CLUSTER_BAD)/logs/eco.log

# Room for the kit update in the cluster's base: the xp cells whose
# replacements fit in the free sites beside them, and the cell area in each
# channel between columns of register files.
.PHONY: eco-cluster-room
eco-cluster-room: $(CLUSTER_RESULTS)/6_final.odb
	@mkdir -p $(CLUSTER_BUILD)/reports
	ROOM_DATABASE=$< ROOM_REMAP=eco/remap.txt $(LAYOUT_RUN) scripts/eco_room.tcl \
	  > $(CLUSTER_BUILD)/reports/eco_room.log 2>&1 || { tail -5 $(CLUSTER_BUILD)/reports/eco_room.log; exit 1; }
	@grep -E "^(xp cells|channel)" $(CLUSTER_BUILD)/reports/eco_room.log

# clock arrival of the ECO'd cluster at each corner, for the integration notes
.PHONY: eco-cluster-clock-arrivals
eco-cluster-clock-arrivals:
	$(call clock_arrivals,$(ECO_CLUSTER_RESULTS)/6_final.odb,$(ECO_CLUSTER_SIGNOFF),$(ECO_ENGINE_VIEWS),$(ECO_CLUSTER_BUILD)/reports/clock_arrivals)
