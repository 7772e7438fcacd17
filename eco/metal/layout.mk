# Metal-only ECO of both levels, on the kit update ECO's routed databases
#
#   make metal-engine              the patched engine's database, DEF, netlist and GDS
#   make metal-views               its views, as the base flow writes them
#   make metal-signoff             its whole sign-off run
#   make metal-cluster             the patched cluster, on the patched engine's views and GDS
#   make metal-cluster-views       its views
#   make metal-cluster-signoff     its whole sign-off run
#
# The spec revision is synthesized from the patched copies of the RTL, the
# patch is found against the routed database and synthesized onto spare
# cells alone, and only the nets whose pins change are routed again, below
# the held layers.

METAL_THREADS ?= 8
METAL_SRC_READY = $(METAL_SRC)/designs/prs_cluster.json
METAL_SPARE_CELLS := INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
METAL_LIBS := $(foreach flavour,LVT SLVT, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
METAL_SCRIPTS := eco/metal/layout.mk eco/metal/find_patch.py eco/metal/dump_netlist.tcl eco/metal/edit.tcl \
  eco/metal/route.tcl eco/metal/splice_def.py eco/metal/load.tcl eco/metal/arrivals.tcl eco/metal/same_lef.py eco/metal/check_joins.py \
  eco/metal/joins.tcl \
  tools/map_patch.tcl \
  tools/tools.mk

# Engine: the held layer is M6. The patch reads the adders' sums and the
# header room registers, whose nets run on M5, and routes them again whole.
# Both levels route from M2, as the base's routes do: an M1 wire to a spare's
# pin broke the deck's V0 rule (V0.M1.AUX.3) in the engine on Base 5 and
# again on Base 6. On Base 5 the engine's patch from M2 left shorts at the
# pins of neighbouring spares; on Base 6, with the groups beside the decision
# register, it routes clean.
METAL_ENGINE_BUILD ?= build/metal_engine
METAL_ENGINE_RESULTS := $(METAL_ENGINE_BUILD)/results
METAL_ENGINE_PATCH := $(METAL_ENGINE_BUILD)/patch
METAL_ENGINE_NETLIST := $(METAL_ENGINE_BUILD)/synth/prs_engine.v
METAL_ENGINE_LAYERS := M2-M5
METAL_ENGINE_TOP_LEVEL := 5
METAL_ENGINE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(ECO_KIT)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ENGINE_MACRO_LEFS)

# the patched RTL, synthesized as the base was
METAL_ENGINE_RTL = $(addprefix $(METAL_SRC)/,$(ENGINE_RTL))
$(METAL_ENGINE_BUILD)/digest/synth: FORCE | $(METAL_SRC_READY)
	+$(call digest,$(METAL_ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk flow/common/cells.mk \
	  flow/common/libraries.mk,$(SYNTH_VERSION) $(SYNTH_DONT_USE_CELLS))

$(METAL_ENGINE_NETLIST): $(METAL_ENGINE_BUILD)/digest/synth
	$(call synthesize,prs_engine,$(METAL_ENGINE_BUILD)/synth,$(METAL_ENGINE_RTL),$(ENGINE_SDC), \
	  $(SLOW_CELL_LIBS) $(ENGINE_MACRO_LIBS),$(CELL_LEFS) $(ENGINE_MACRO_LEFS),$(SYNTH_DONT_USE_CELLS),)

# connectivity of the routed start and of the patched netlist
$(METAL_ENGINE_PATCH)/base.txt: $(ECO_RESULTS)/6_final.odb eco/metal/dump_netlist.tcl
	@mkdir -p $(dir $@)
	DUMP_DB=$< DUMP_OUT=$@ $(OPENROAD_EXE) -exit -no_init eco/metal/dump_netlist.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }

$(METAL_ENGINE_PATCH)/patched.txt: $(METAL_ENGINE_NETLIST) eco/metal/dump_netlist.tcl
	@mkdir -p $(dir $@)
	DUMP_LEFS="$(CELL_LEFS) $(ENGINE_MACRO_LEFS)" DUMP_NETLIST=$< DUMP_TOP=prs_engine DUMP_OUT=$@ \
	  $(OPENROAD_EXE) -exit -no_init eco/metal/dump_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# the patch: its logic, synthesized onto spare cells, then placed on spares
metal_find = python3 eco/metal/find_patch.py --base $(1)/base.txt --patched $(1)/patched.txt \
  --arrivals $(1)/arrivals.txt --liberty $(METAL_LIBS) --constant scan_en=0 --inserted 'scan_out*' \
  --top-level $(3) --verilog $(1)/patch.v --sdc $(1)/patch.sdc --report $(1)/$(2).txt

# latest arrival and slack of every net of the start, at the slow corner
$(METAL_ENGINE_PATCH)/arrivals.txt: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_slow.spef eco/metal/arrivals.tcl
	@mkdir -p $(dir $@)
	$(eco_orfs) LOG_DIR=$(CURDIR)/$(METAL_ENGINE_BUILD)/logs METAL_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final_slow.spef \
	  METAL_ARRIVALS=$(CURDIR)/$@ run RUN_SCRIPT=$(CURDIR)/eco/metal/arrivals.tcl RUN_LOG_NAME_STEM=arrivals > /dev/null

$(METAL_ENGINE_PATCH)/edit.tcl: $(METAL_ENGINE_PATCH)/base.txt $(METAL_ENGINE_PATCH)/patched.txt \
  $(METAL_ENGINE_PATCH)/arrivals.txt $(METAL_SCRIPTS)
	$(call metal_find,$(METAL_ENGINE_PATCH),logic,$(METAL_ENGINE_TOP_LEVEL))
	$(call map_patch,$(METAL_ENGINE_PATCH)/patch.v,$(METAL_ENGINE_PATCH)/patch.sdc,$(METAL_ENGINE_PATCH)/mapped.v, \
	  $(METAL_LIBS),$(METAL_SPARE_CELLS))
	$(call metal_find,$(METAL_ENGINE_PATCH),patch,$(METAL_ENGINE_TOP_LEVEL)) --mapped $(METAL_ENGINE_PATCH)/mapped.v --edit $@

# the edit, the route of the changed nets alone, and the database from the
# spliced DEF
metal_layout = @mkdir -p $(2)/results $(2)/logs; \
  METAL_START=$(1) METAL_EDIT=$(2)/patch/edit.tcl METAL_TOUCHED=$(2)/patch/touched.txt METAL_TAPS=$(2)/patch/taps.txt \
  METAL_EDITED_DEF=$(2)/patch/edited.def METAL_EDITED_DB=$(2)/patch/edited.odb \
  $(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) eco/metal/edit.tcl > $(2)/logs/edit.log 2>&1 \
  || { tail $(2)/logs/edit.log; exit 1; }; \
  rm -f $(2)/patch/tap_avoid.txt $(2)/patch/release.txt; \
  for try in 1 2 3 4 5 6; do \
    METAL_LEFS="$(3)" METAL_EDITED_DEF=$(2)/patch/edited.def METAL_TOUCHED=$(2)/patch/touched.txt \
    METAL_TAPS=$(2)/patch/taps.txt METAL_TAP_NETS=$(2)/patch/tap_nets.txt METAL_TAP_AVOID=$(2)/patch/tap_avoid.txt \
    METAL_RELEASE=$(2)/patch/release.txt METAL_RELEASED=$(2)/patch/released.txt \
    METAL_ROUTING_LAYERS=$(4) METAL_ROUTE_DRC=$(2)/patch/route_drc.rpt METAL_ROUTED_DEF=$(2)/patch/routed.def \
    $(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) eco/metal/route.tcl > $(2)/logs/route_$$try.log 2>&1; \
    status=$$?; test $$status -eq 3 && continue; \
    test $$status -eq 0 || { tail $(2)/logs/route_$$try.log; exit 1; }; \
    python3 eco/metal/splice_def.py --edited $(2)/patch/edited.def --routed $(2)/patch/routed.def \
    --touched $(2)/patch/touched.txt --taps $(2)/patch/tap_nets.txt --drc $(2)/patch/route_drc.rpt \
    --avoid $(2)/patch/tap_avoid.txt --release $(2)/patch/release.txt --released $(2)/patch/released.txt \
    --out $(2)/results/6_final.def; status=$$?; \
    test $$status -eq 3 && continue; test $$status -eq 0 || break; \
    METAL_LEFS="$(3)" METAL_DEF=$(2)/results/6_final.def METAL_RCX_RULES=$(strip $(5)) \
    METAL_SPEF=$(2)/patch/joins.spef openroad -exit -no_init -threads $(METAL_THREADS) eco/metal/joins.tcl \
    > $(2)/logs/joins_$$try.log 2>&1 || { tail $(2)/logs/joins_$$try.log; exit 1; }; \
    python3 eco/metal/check_joins.py --spef $(2)/patch/joins.spef --taps $(2)/patch/tap_nets.txt \
    --avoid $(2)/patch/tap_avoid.txt; status=$$?; \
    test $$status -eq 3 || break; \
    if [ $$try -eq 6 ]; then \
      echo "metal ECO: tapped nets still in pieces after the last try; sign-off's parasitics check judges them"; \
      status=0; fi; \
  done; test $$status -eq 0 || exit 1; \
  METAL_LEFS="$(3)" METAL_DEF=$(2)/results/6_final.def METAL_DB=$(2)/results/6_final.odb \
  METAL_NETLIST=$(2)/results/6_final.v \
  $(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) eco/metal/load.tcl > $(2)/logs/load.log 2>&1 \
  || { tail $(2)/logs/load.log; exit 1; }; \
  cp $(dir $(1))6_final.sdc $(2)/results/6_final.sdc

$(METAL_ENGINE_RESULTS)/6_final.odb: $(METAL_ENGINE_PATCH)/edit.tcl $(ECO_RESULTS)/6_final.odb
	$(call metal_layout,$(ECO_RESULTS)/6_final.odb,$(METAL_ENGINE_BUILD),$(METAL_ENGINE_LEFS),$(METAL_ENGINE_LAYERS), \
	  $(CURDIR)/$(ECO_KIT)/rcx_patterns.rules)

$(METAL_ENGINE_RESULTS)/6_final.def $(METAL_ENGINE_RESULTS)/6_final.v: $(METAL_ENGINE_RESULTS)/6_final.odb ;

# GDS and views as the kit update ECO's, from this folder
metal_orfs = $(eco_orfs) RESULTS_DIR=$(CURDIR)/$(METAL_ENGINE_RESULTS) LOG_DIR=$(CURDIR)/$(METAL_ENGINE_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(METAL_ENGINE_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(METAL_ENGINE_BUILD)/objects
$(METAL_ENGINE_RESULTS)/6_final.gds: $(METAL_ENGINE_RESULTS)/6_final.def
	$(metal_orfs) do-gds > $(METAL_ENGINE_BUILD)/logs/gds.log

METAL_ENGINE_VIEWS := $(METAL_ENGINE_BUILD)/views
$(eval $(call view_rules,prs_engine,$(METAL_ENGINE_RESULTS),$(METAL_ENGINE_VIEWS),metal_orfs))

.PHONY: metal-engine metal-views metal-signoff
metal-engine: $(METAL_ENGINE_RESULTS)/6_final.gds $(METAL_ENGINE_BUILD)/start/6_final_open.odb
metal-views: $(call view_files,prs_engine,$(METAL_ENGINE_VIEWS))

# Sign-off reads the start, the kit update ECO's routed engine, as a database
# of the open tools, made from its DEF.
$(METAL_ENGINE_BUILD)/start/6_final_open.odb: $(ECO_RESULTS)/6_final.def eco/start_db.tcl
	@mkdir -p $(dir $@)
	START_LEFS="$(METAL_ENGINE_LEFS)" START_DEF=$< START_DB=$@ openroad -exit -no_init -threads $(METAL_THREADS) \
	  eco/start_db.tcl > $(dir $@)start_db.log 2>&1 || { tail $(dir $@)start_db.log; exit 1; }

METAL_SIGNOFF ?= build/signoff/prs_engine_metal_eco
metal-signoff: $(METAL_ENGINE_RESULTS)/6_final.gds $(METAL_ENGINE_BUILD)/start/6_final_open.odb
	signoff run signoff/prs_engine_metal_eco.toml --out $(METAL_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# Cluster: the held layers are M6 and M7. It is closed on the patched engine's
# views and GDS, whose abstract must equal the kit update ECO's.
METAL_CLUSTER_BUILD ?= build/metal_cluster
METAL_CLUSTER_RESULTS := $(METAL_CLUSTER_BUILD)/results
METAL_CLUSTER_PATCH := $(METAL_CLUSTER_BUILD)/patch
METAL_CLUSTER_NETLIST := $(METAL_CLUSTER_BUILD)/synth/prs_cluster.v
METAL_CLUSTER_LAYERS := M2-M5
METAL_CLUSTER_TOP_LEVEL := 5
METAL_CLUSTER_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(ECO_CLUSTER_KIT)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_64x64.lef $(METAL_ENGINE_VIEWS)/prs_engine.lef
METAL_ENGINE_FILES := $(METAL_ENGINE_VIEWS)/prs_engine.lef $(METAL_ENGINE_RESULTS)/6_final.gds \
  $(foreach corner,slow typical fast,$(METAL_ENGINE_VIEWS)/prs_engine_$(corner).lib)

# The patched engine's abstract must be the kit update ECO's, pins and
# blockages alike; the database read back from the DEF lists the supply pins
# in another order.
metal_lef_check = python3 eco/metal/same_lef.py $(1) $(2)
$(METAL_CLUSTER_BUILD)/engine_lef.log: $(METAL_ENGINE_VIEWS)/prs_engine.lef $(ECO_VIEWS)/prs_engine.lef eco/metal/same_lef.py
	@mkdir -p $(dir $@)
	$(call metal_lef_check,$(METAL_ENGINE_VIEWS)/prs_engine.lef,$(ECO_VIEWS)/prs_engine.lef) | tee $@.new
	@mv $@.new $@

METAL_CLUSTER_RTL = $(addprefix $(METAL_SRC)/,$(CLUSTER_RTL))
$(METAL_CLUSTER_BUILD)/digest/synth: FORCE | $(METAL_SRC_READY)
	+$(call digest,$(METAL_CLUSTER_RTL) $(CLUSTER_SDC) $(METAL_ENGINE_VIEWS)/prs_engine_slow.lib \
	  $(METAL_ENGINE_VIEWS)/prs_engine.lef tools/synth.tcl tools/tools.mk flow/common/cells.mk \
	  flow/common/libraries.mk,$(SYNTH_VERSION) $(SYNTH_DONT_USE_CELLS))

$(METAL_CLUSTER_NETLIST): $(METAL_CLUSTER_BUILD)/digest/synth
	$(call synthesize,prs_cluster,$(METAL_CLUSTER_BUILD)/synth,$(METAL_CLUSTER_RTL),$(CLUSTER_SDC), \
	  $(SLOW_CELL_LIBS) $(KIT_LIBS)/fakeregfile_64x64.lib $(METAL_ENGINE_VIEWS)/prs_engine_slow.lib, \
	  $(CELL_LEFS) $(KIT)/lef/fakeregfile_64x64.lef $(METAL_ENGINE_VIEWS)/prs_engine.lef,$(SYNTH_DONT_USE_CELLS),)

$(METAL_CLUSTER_PATCH)/base.txt: $(ECO_CLUSTER_RESULTS)/6_final.odb eco/metal/dump_netlist.tcl
	@mkdir -p $(dir $@)
	DUMP_DB=$< DUMP_OUT=$@ $(OPENROAD_EXE) -exit -no_init eco/metal/dump_netlist.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }

$(METAL_CLUSTER_PATCH)/patched.txt: $(METAL_CLUSTER_NETLIST) eco/metal/dump_netlist.tcl
	@mkdir -p $(dir $@)
	DUMP_LEFS="$(CELL_LEFS) $(KIT)/lef/fakeregfile_64x64.lef $(METAL_ENGINE_VIEWS)/prs_engine.lef" DUMP_NETLIST=$< \
	  DUMP_TOP=prs_cluster DUMP_OUT=$@ $(OPENROAD_EXE) -exit -no_init eco/metal/dump_netlist.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }

$(METAL_CLUSTER_PATCH)/arrivals.txt: $(ECO_CLUSTER_RESULTS)/6_final.odb $(ECO_CLUSTER_RESULTS)/6_final_slow.spef \
  eco/metal/arrivals.tcl
	@mkdir -p $(dir $@)
	$(eco_cluster_orfs) LOG_DIR=$(CURDIR)/$(METAL_CLUSTER_BUILD)/logs \
	  METAL_SPEF=$(CURDIR)/$(ECO_CLUSTER_RESULTS)/6_final_slow.spef METAL_ARRIVALS=$(CURDIR)/$@ \
	  run RUN_SCRIPT=$(CURDIR)/eco/metal/arrivals.tcl RUN_LOG_NAME_STEM=arrivals > /dev/null

$(METAL_CLUSTER_PATCH)/edit.tcl: $(METAL_CLUSTER_PATCH)/base.txt $(METAL_CLUSTER_PATCH)/patched.txt \
  $(METAL_CLUSTER_PATCH)/arrivals.txt $(METAL_SCRIPTS)
	$(call metal_find,$(METAL_CLUSTER_PATCH),logic,$(METAL_CLUSTER_TOP_LEVEL))
	$(call map_patch,$(METAL_CLUSTER_PATCH)/patch.v,$(METAL_CLUSTER_PATCH)/patch.sdc,$(METAL_CLUSTER_PATCH)/mapped.v, \
	  $(METAL_LIBS),$(METAL_SPARE_CELLS))
	$(call metal_find,$(METAL_CLUSTER_PATCH),patch,$(METAL_CLUSTER_TOP_LEVEL)) --mapped $(METAL_CLUSTER_PATCH)/mapped.v --edit $@

$(METAL_CLUSTER_RESULTS)/6_final.odb: $(METAL_CLUSTER_PATCH)/edit.tcl $(ECO_CLUSTER_RESULTS)/6_final.odb \
  $(METAL_CLUSTER_BUILD)/engine_lef.log
	$(call metal_layout,$(ECO_CLUSTER_RESULTS)/6_final.odb,$(METAL_CLUSTER_BUILD),$(METAL_CLUSTER_LEFS),$(METAL_CLUSTER_LAYERS), \
	  $(CURDIR)/$(ECO_CLUSTER_KIT)/rcx_patterns.rules)

$(METAL_CLUSTER_RESULTS)/6_final.def $(METAL_CLUSTER_RESULTS)/6_final.v: $(METAL_CLUSTER_RESULTS)/6_final.odb ;

metal_cluster_orfs = $(eco_cluster_orfs) RESULTS_DIR=$(CURDIR)/$(METAL_CLUSTER_RESULTS) \
  LOG_DIR=$(CURDIR)/$(METAL_CLUSTER_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(METAL_CLUSTER_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(METAL_CLUSTER_BUILD)/objects \
  ENGINE_LEF=$(abspath $(METAL_ENGINE_VIEWS)/prs_engine.lef) \
  ENGINE_SLOW_LIB=$(abspath $(METAL_ENGINE_VIEWS)/prs_engine_slow.lib) \
  ENGINE_FAST_LIB=$(abspath $(METAL_ENGINE_VIEWS)/prs_engine_fast.lib) \
  ENGINE_TYPICAL_LIB=$(abspath $(METAL_ENGINE_VIEWS)/prs_engine_typical.lib) \
  ENGINE_GDS=$(abspath $(METAL_ENGINE_RESULTS)/6_final.gds)
$(METAL_CLUSTER_RESULTS)/6_final.gds: $(METAL_CLUSTER_RESULTS)/6_final.def $(METAL_ENGINE_FILES)
	$(metal_cluster_orfs) do-gds > $(METAL_CLUSTER_BUILD)/logs/gds.log

METAL_CLUSTER_VIEWS := $(METAL_CLUSTER_BUILD)/views
$(eval $(call view_rules,prs_cluster,$(METAL_CLUSTER_RESULTS),$(METAL_CLUSTER_VIEWS),metal_cluster_orfs))

$(METAL_CLUSTER_BUILD)/start/6_final_open.odb: $(ECO_CLUSTER_RESULTS)/6_final.def eco/start_db.tcl
	@mkdir -p $(dir $@)
	START_LEFS="$(METAL_CLUSTER_LEFS)" START_DEF=$< START_DB=$@ openroad -exit -no_init -threads $(METAL_THREADS) \
	  eco/start_db.tcl > $(dir $@)start_db.log 2>&1 || { tail $(dir $@)start_db.log; exit 1; }

.PHONY: metal-cluster metal-cluster-views metal-cluster-signoff
metal-cluster: $(METAL_CLUSTER_RESULTS)/6_final.gds $(METAL_CLUSTER_BUILD)/start/6_final_open.odb
metal-cluster-views: $(call view_files,prs_cluster,$(METAL_CLUSTER_VIEWS))

METAL_CLUSTER_SIGNOFF ?= build/signoff/prs_cluster_metal_eco
metal-cluster-signoff: $(METAL_CLUSTER_RESULTS)/6_final.gds $(METAL_CLUSTER_BUILD)/start/6_final_open.odb
	signoff run signoff/prs_cluster_metal_eco.toml --out $(METAL_CLUSTER_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# Each own check of the metal ECO on an input made bad on purpose: an edit
# with one gate input moved, a route with a tap against a third net, an
# engine abstract with a pin left out, and a spare table that one group
# cannot cover.
METAL_BAD := $(METAL_ENGINE_BUILD)/bad
.PHONY: check-bad-metal
check-bad-metal: $(METAL_ENGINE_PATCH)/edit.tcl $(METAL_ENGINE_RESULTS)/6_final.odb $(METAL_ENGINE_VIEWS)/prs_engine.lef
	@mkdir -p $(METAL_BAD)
	python3 tests/cases/move_patch_input.py $(METAL_ENGINE_PATCH)/mapped.v $(METAL_BAD)/mapped.v
	$(call expect_fail,a patch gate on the wrong input,^find_patch: the edited base differs from the patched netlist at [1-9], \
	  $(call metal_find,$(METAL_ENGINE_PATCH),bad_patch,$(METAL_ENGINE_TOP_LEVEL)) --mapped $(METAL_BAD)/mapped.v \
	  --edit $(METAL_BAD)/edit.tcl)
	awk -f tests/cases/tap_short.awk $(METAL_ENGINE_PATCH)/tap_nets.txt > $(METAL_BAD)/route_drc.rpt
	$(call expect_fail,a tap shorted to a third net,^splice_def: 1 route violations, \
	  python3 eco/metal/splice_def.py --edited $(METAL_ENGINE_PATCH)/edited.def --routed $(METAL_ENGINE_PATCH)/routed.def \
	  --touched $(METAL_ENGINE_PATCH)/touched.txt --taps $(METAL_ENGINE_PATCH)/tap_nets.txt \
	  --drc $(METAL_BAD)/route_drc.rpt --out $(METAL_BAD)/6_final.def)
	awk -v pin=phv_ready -f tests/cases/drop_lef_pin.awk $(METAL_ENGINE_VIEWS)/prs_engine.lef > $(METAL_BAD)/prs_engine.lef
	$(call expect_fail,an engine abstract with a pin left out,^same_lef: .* differ in 1 pin or blockage blocks$(comma) such as PIN phv_ready, \
	  $(call metal_lef_check,$(METAL_BAD)/prs_engine.lef,$(ECO_VIEWS)/prs_engine.lef))
	printf 'core 0 0 200 200\ncell 10 10 -\ncell 190 190 -\n' > $(METAL_BAD)/cells.txt
	$(call expect_fail,a spare table that one group cannot cover,^spare_sites: 1 cells have no group within 25.0 um with 1 groups, \
	  python3 flow/common/spare_sites.py $(METAL_BAD)/cells.txt --radius 25 --limit 1 --out $(METAL_BAD)/groups.txt)
	@echo "every metal ECO check failed on its bad input"

# The project's own checks on the metal-ECO'd levels, which keep the kit
# update's cells, ban and scan chains.
.PHONY: own-checks-metal
own-checks-metal:
	@$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS="$(ECO_OWN_CHECK_TARGETS)" \
	  OWN_CHECKS=$(OWN_CHECKS)/metal CHECK_ENGINE_BUILD=$(METAL_ENGINE_BUILD) \
	  CHECK_CLUSTER_BUILD=$(METAL_CLUSTER_BUILD) CHECK_ENGINE_SIGNOFF=$(METAL_SIGNOFF) \
	  CHECK_CLUSTER_SIGNOFF=$(METAL_CLUSTER_SIGNOFF) BANNED_CELLS="HB* *xp*"
