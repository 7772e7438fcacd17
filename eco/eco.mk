# Kit update ECO of the engine, on a copy of its frozen routed database
#
#   make -f Makefile -f eco/eco.mk eco-kit          kit update, checked against the installed kit
#   make -f Makefile -f eco/eco.mk eco-checks-fail  the own checks, each on its bad input
#   make -f Makefile -f eco/eco.mk eco-engine       the ECO'd database, DEF, netlist and GDS
#   make -f Makefile -f eco/eco.mk eco-views        its abstract, Liberty, SPEF, netlist and SDC
#   make -f Makefile -f eco/eco.mk eco-signoff      its whole sign-off run, one at a time

.PHONY: eco-kit eco-checks-fail eco-engine eco-signoff

ECO_BUILD ?= build/eco_engine
# the ECO on record was run on four threads, and repeats exactly only so
ECO_THREADS ?= 4
ECO_KIT := $(ECO_BUILD)/kit
ECO_RESULTS := $(ECO_BUILD)/results
ECO_START := $(ECO_BUILD)/start

# kit update
ECO_KIT_FILES := $(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/setRC.tcl $(ECO_KIT)/banned_cells.txt \
  $(ECO_KIT)/dont_use.txt $(foreach flavour,L R SL,$(ECO_KIT)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
$(ECO_KIT)/check.log: eco/kit_update.py eco/check_kit.py eco/check_remap.py eco/remap.txt
	python3 eco/kit_update.py --out $(ECO_KIT)
	python3 eco/check_kit.py --updated $(ECO_KIT) > $@.new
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
# whenever its inputs change.
ECO_FROZEN := $(ENGINE_RESULTS)
$(ECO_START)/6_final.odb $(ECO_START)/6_final.def:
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
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ECO_THREADS) \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(ECO_KIT)/setRC.tcl RCX_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns.rules \
  ECO_KIT=$(CURDIR)/$(ECO_KIT) ECO_START=$(CURDIR)/$(ECO_START)/6_final.odb ECO_REMAP=$(CURDIR)/eco/remap.txt

$(ECO_RESULTS)/6_final.odb: $(ECO_START)/6_final.odb $(ECO_KIT)/check.log eco/kit_eco.tcl \
  flow/common/fill_rows.tcl flow/common/check_rows.tcl flow/common/read_constraints.tcl
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null
	@cat $(ECO_BUILD)/reports/eco_figures.txt

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(eco_orfs) do-gds > $(ECO_BUILD)/logs/gds.log

eco-engine: $(ECO_RESULTS)/6_final.gds $(ECO_START)/6_final_open.odb

# parasitics and hand-off views of the ECO'd engine, as the base flow writes
# them, one corner a session
$(ECO_RESULTS)/6_final_%.spef: $(ECO_RESULTS)/6_final.odb flow/common/write_spef.tcl
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/write_spef.tcl RUN_LOG_NAME_STEM=spef_$* \
	  STAGE=6_final SPEF_CORNER=$* SPEF_FILE=$(CURDIR)/$@ > /dev/null

ECO_VIEWS := $(ECO_BUILD)/views
$(ECO_VIEWS)/prs_engine_%.lib: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_%.spef \
  flow/common/write_views.tcl flow/common/read_constraints.tcl $(ENGINE_SDC)
	@mkdir -p $(dir $@)
	PRS_TIMING_VIEW=1 $(eco_orfs) CORNERS=$* VIEWS_DIR=$(CURDIR)/$(ECO_VIEWS) STAGE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* run > /dev/null

$(ECO_VIEWS)/prs_engine.lef: $(ECO_VIEWS)/prs_engine_slow.lib ;

$(ECO_VIEWS)/prs_engine.v: $(ECO_RESULTS)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_VIEWS)/prs_engine_%.spef: $(ECO_RESULTS)/6_final_%.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_VIEWS)/prs_engine.sdc: $(ECO_RESULTS)/6_final.sdc
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: eco-views
eco-views: $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/prs_engine.lef $(ECO_VIEWS)/prs_engine.v \
  $(ECO_VIEWS)/prs_engine.sdc $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/prs_engine_$(corner).lib \
  $(ECO_VIEWS)/prs_engine_$(corner).spef)

# sign-off of the ECO'd engine, about 20 minutes and 36 GB: one at a time
ECO_SIGNOFF ?= build/signoff/prs_engine_eco
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_START)/6_final_open.odb
	signoff run signoff/prs_engine_eco.toml --out $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)
