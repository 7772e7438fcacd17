# The project's own checks, beside what the sign-off command measures
#
#   make own-checks                     every check below, then a summary
#   make check-scan-engine | check-scan-cluster
#   make check-known | check-known-engine | check-known-cluster
#   make check-vt-engine | check-vt-cluster
#   make check-idle-power | check-idle-power-cluster
#   make check-flat-timing
#   make check-outline-engine | check-outline-cluster
#   make check-bad-inputs               each check on an input made bad on purpose
#   make own-checks-eco                 the checks that judge a netlist, on the ECO'd levels
#   make check-bad-phv-port             the PHV output runs behind a faulty output port
#   make check-reorder-read             the reorder buffer's read with its files' read data unknown
#   make check-bad-reorder-read         the same on a reorder buffer that does not read again
#   make check-phv-hold                 idle and the engine PHV holds, with the kit's macro models
#   make check-bad-phv-hold             the same on PHV banks that read a waiting PHV once
#   make check-macro-models             each macro model on its own bench, in four and two states
#   make check-bad-macro-models         the same bench on the former holding models
#   make check-fill-reset               fills cut by a core reset, in the fill_reset and resets runs
#   make check-bad-fill-reset           the same on a table unit that takes a fill at its start
#                                       and on a dispatch that starts at nw
#   make check-key-offset               the key_offset run at WINDOW_BYTES 48 and 64, and the
#                                       random runs at 64
#   make check-bad-key-offset           the same on engines whose next key drops KEY_OFFSET bit 5

.PHONY: own-checks check-scan-engine check-scan-cluster check-known check-known-engine check-known-cluster \
  check-vt-engine check-vt-cluster check-idle-power check-idle-power-cluster check-flat-timing \
  check-outline-engine check-outline-cluster check-bad-inputs own-checks-eco check-bad-phv-port \
  check-reorder-read check-bad-reorder-read check-phv-hold check-bad-phv-hold check-macro-models \
  check-bad-macro-models check-fill-reset check-bad-fill-reset check-key-offset check-bad-key-offset

OWN_CHECKS ?= build/own_checks
ENGINE_BUILD ?= build/prs_engine
CLUSTER_BUILD ?= build/prs_cluster
CLUSTER_SDC ?= constraints/prs_cluster.sdc
THREADS ?= 4
SIMULATE ?= tools/simulate.sh
LAYOUT_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(THREADS)

# Each level is checked on its final database once it exists, else on the placed
# one. The build folders of the ECO'd levels can stand in for the base's, whose
# scan chains they keep.
CHECK_ENGINE_BUILD ?= $(ENGINE_BUILD)
CHECK_CLUSTER_BUILD ?= $(CLUSTER_BUILD)
ENGINE_CHECK_STAGE ?= $(if $(wildcard $(CHECK_ENGINE_BUILD)/results/6_final.odb),6_final,3_place)
CLUSTER_CHECK_STAGE ?= $(if $(wildcard $(CHECK_CLUSTER_BUILD)/results/6_final.odb),6_final,3_place)
ENGINE_CHECK_DATABASE ?= $(CHECK_ENGINE_BUILD)/results/$(ENGINE_CHECK_STAGE).odb
CLUSTER_CHECK_DATABASE ?= $(CHECK_CLUSTER_BUILD)/results/$(CLUSTER_CHECK_STAGE).odb
ENGINE_CHAINS ?= $(ENGINE_BUILD)/reports/scan_chains.txt
CLUSTER_CHAINS ?= $(CLUSTER_BUILD)/reports/scan_chains.txt

# netlist and DEF of each database, written in this folder
ENGINE_CHECK_NETLIST ?= $(OWN_CHECKS)/prs_engine/$(ENGINE_CHECK_STAGE).v
CLUSTER_CHECK_NETLIST ?= $(OWN_CHECKS)/prs_cluster/$(CLUSTER_CHECK_STAGE).v
export_design = @mkdir -p $(dir $(3)) && \
  if [ ! -f $(2) ]; then echo "FAIL $(1): no database $(2)"; exit 1; fi && \
  CHECK_DATABASE=$(2) EXPORT_NETLIST=$(3) EXPORT_DEF=$(basename $(3)).def \
  $(LAYOUT_RUN) scripts/export_design.tcl > $(basename $(3)).export.log 2>&1 || \
  { echo "FAIL $(1): could not export $(2), see $(basename $(3)).export.log"; exit 1; }

# kit cells and the project's macro and clock gate models, for simulation
TYPICAL_CELL_LIBS = $(foreach flavour,LVT RVT SLVT, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(flavour)_TT_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_TT_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(flavour)_TT_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_TT_nldm_211120.lib.gz)
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
CELL_MODELS = $(OWN_CHECKS)/cells.v
SIM_MODELS = $(CELL_MODELS) models/ICGx2_ASAP7_75t_R.sv models/fakeram_model.sv models/fakeram_256x128.sv \
  models/fakeram7_128x64.sv models/fakeram7_64x256.sv models/fakeregfile_64x64.sv

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --output $@ $(TYPICAL_CELL_LIBS)

# scan shift through every chain
check-scan-engine: $(CELL_MODELS)
	$(call export_design,scan_shift engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	@python3 scripts/scan_shift.py --level engine --netlist $(ENGINE_CHECK_NETLIST) --chains $(ENGINE_CHAINS) \
	  --databases $(ENGINE_CHAINS)=$(ENGINE_CHECK_DATABASE) \
	  --models $(SIM_MODELS) --work $(OWN_CHECKS)/scan_engine --simulate $(SIMULATE)

check-scan-cluster: $(CELL_MODELS)
	$(call export_design,scan_shift engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	$(call export_design,scan_shift cluster,$(CLUSTER_CHECK_DATABASE),$(CLUSTER_CHECK_NETLIST))
	@python3 scripts/scan_shift.py --level cluster --netlist $(CLUSTER_CHECK_NETLIST) \
	  --netlist $(ENGINE_CHECK_NETLIST) --chains $(CLUSTER_CHAINS) --engine-chains $(ENGINE_CHAINS) \
	  --databases $(ENGINE_CHAINS)=$(ENGINE_CHECK_DATABASE) $(CLUSTER_CHAINS)=$(CLUSTER_CHECK_DATABASE) \
	  --models $(SIM_MODELS) --work $(OWN_CHECKS)/scan_cluster --simulate $(SIMULATE)

# no control output unknown after reset, in four states
KNOWN_TESTS ?= resets reset_sweep gate
check-known:
	@python3 scripts/control_known.py --tests "$(KNOWN_TESTS)" --work $(OWN_CHECKS)/known_rtl --simulate $(SIMULATE)

check-known-engine: $(CELL_MODELS)
	$(call export_design,control_known engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	@python3 scripts/control_known.py --engine-netlist $(ENGINE_CHECK_NETLIST) --cell-models $(CELL_MODELS) \
	  --judge u_engine --tests "$(KNOWN_TESTS)" --work $(OWN_CHECKS)/known_engine --simulate $(SIMULATE)

check-known-cluster: $(CELL_MODELS)
	$(call export_design,control_known engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	$(call export_design,control_known cluster,$(CLUSTER_CHECK_DATABASE),$(CLUSTER_CHECK_NETLIST))
	@python3 scripts/control_known.py --engine-netlist $(ENGINE_CHECK_NETLIST) \
	  --cluster-netlist $(CLUSTER_CHECK_NETLIST) --cell-models $(CELL_MODELS) \
	  --tests "$(KNOWN_TESTS)" --work $(OWN_CHECKS)/known_cluster --simulate $(SIMULATE)

# flavour mix and banned cells; after the kit update BANNED_CELLS becomes *xp*
BANNED_CELLS ?= HB*
SLVT_LIMIT_PCT ?= 35
check-vt-engine:
	$(call export_design,vt_share engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	@python3 scripts/vt_share.py $(basename $(ENGINE_CHECK_NETLIST)).def --level engine \
	  --limit-pct $(SLVT_LIMIT_PCT) --banned "$(BANNED_CELLS)"

check-vt-cluster:
	$(call export_design,vt_share cluster,$(CLUSTER_CHECK_DATABASE),$(CLUSTER_CHECK_NETLIST))
	@python3 scripts/vt_share.py $(basename $(CLUSTER_CHECK_NETLIST)).def --level cluster \
	  --limit-pct $(SLVT_LIMIT_PCT) --banned "$(BANNED_CELLS)"

# idle against sustained-workload standard-cell power
IDLE_LIMIT_PCT ?= 15
# The routed levels bring their parasitics; before that the figure is an estimate.
power_estimate = $(if $(filter 6_final,$(1)),,$(1) netlist without wire parasitics)
power_spef = $(if $(filter 6_final,$(1)),--$(2)-spef $(3))
check-idle-power: $(CELL_MODELS)
	$(call export_design,idle_power engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	@python3 scripts/idle_power.py --engine-netlist $(ENGINE_CHECK_NETLIST) --cell-models $(CELL_MODELS) \
	  $(call power_spef,$(ENGINE_CHECK_STAGE),engine,$(FLAT_ENGINE_SPEF_SLOW)) \
	  --libs $(TYPICAL_CELL_LIBS) $(ENGINE_MACRO_LIBS) --limit-pct $(IDLE_LIMIT_PCT) \
	  --estimate "$(call power_estimate,$(ENGINE_CHECK_STAGE))" --work $(OWN_CHECKS)/power_engine \
	  --simulate $(SIMULATE) --layout $(OPENROAD_EXE) --threads $(THREADS)

check-idle-power-cluster: $(CELL_MODELS)
	$(call export_design,idle_power engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	$(call export_design,idle_power cluster,$(CLUSTER_CHECK_DATABASE),$(CLUSTER_CHECK_NETLIST))
	@python3 scripts/idle_power.py --engine-netlist $(ENGINE_CHECK_NETLIST) \
	  --cluster-netlist $(CLUSTER_CHECK_NETLIST) --cell-models $(CELL_MODELS) \
	  $(call power_spef,$(ENGINE_CHECK_STAGE),engine,$(FLAT_ENGINE_SPEF_SLOW)) \
	  $(call power_spef,$(CLUSTER_CHECK_STAGE),cluster,$(FLAT_CLUSTER_SPEF_SLOW)) \
	  --libs $(TYPICAL_CELL_LIBS) $(ENGINE_MACRO_LIBS) --limit-pct $(IDLE_LIMIT_PCT) \
	  --estimate "$(call power_estimate,$(CLUSTER_CHECK_STAGE))" --work $(OWN_CHECKS)/power_cluster \
	  --simulate $(SIMULATE) --layout $(OPENROAD_EXE) --threads $(THREADS)

# setup and hold across both routed levels, one mode and corner a session, on
# the netlists and parasitics that the sign-off runs of the two levels wrote
CLUSTER_SIGNOFF ?= build/signoff/prs_cluster
CHECK_ENGINE_SIGNOFF ?= $(ENGINE_SIGNOFF)
CHECK_CLUSTER_SIGNOFF ?= $(CLUSTER_SIGNOFF)
FLAT_ENGINE_NETLIST ?= $(CHECK_ENGINE_SIGNOFF)/layout/final.v
FLAT_CLUSTER_NETLIST ?= $(CHECK_CLUSTER_SIGNOFF)/layout/final.v
FLAT_ENGINE_SPEF_SLOW ?= $(CHECK_ENGINE_SIGNOFF)/parasitics/SS.spef
FLAT_ENGINE_SPEF_FAST ?= $(CHECK_ENGINE_SIGNOFF)/parasitics/FF.spef
FLAT_CLUSTER_SPEF_SLOW ?= $(CHECK_CLUSTER_SIGNOFF)/parasitics/SS.spef
FLAT_CLUSTER_SPEF_FAST ?= $(CHECK_CLUSTER_SIGNOFF)/parasitics/FF.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
check-flat-timing:
	@mkdir -p $(OWN_CHECKS)/flat
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  if [ $$corner = slow ]; then \
	    libs="$(SLOW_CELL_LIBS) $(ENGINE_MACRO_LIBS)"; \
	    cluster_spef=$(FLAT_CLUSTER_SPEF_SLOW); engine_spef=$(FLAT_ENGINE_SPEF_SLOW); \
	  else \
	    libs="$(FAST_CELL_LIBS) $(ENGINE_MACRO_LIBS)"; \
	    cluster_spef=$(FLAT_CLUSTER_SPEF_FAST); engine_spef=$(FLAT_ENGINE_SPEF_FAST); \
	  fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ENGINE_INSTANCES="u_engine_sw u_engine_nw u_engine_se u_engine_ne" \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
	  FLAT_CLUSTER_SPEF=$$cluster_spef FLAT_ENGINE_SPEF=$$engine_spef FLAT_LIBS="$$libs" \
	  FLAT_SDC=$(CLUSTER_SDC) FLAT_ENGINE_SDC=$(ENGINE_SDC) FLAT_REPORTS=$(CURDIR)/$(OWN_CHECKS)/flat \
	  timeout 3600 $(LAYOUT_RUN) scripts/flat_timing.tcl > $(OWN_CHECKS)/flat/$$mode.$$corner.log 2>&1; \
	  code=$$?; grep -E "^(PASS|FAIL) flat_timing" $(OWN_CHECKS)/flat/$$mode.$$corner.log || \
	    echo "FAIL flat_timing $$mode $$corner: ended with code $$code and no verdict, see $(OWN_CHECKS)/flat/$$mode.$$corner.log"; \
	  [ $$code -eq 0 ] || status=1; \
	done; done; exit $$status

# outline: the flow's floorplan check for utilization and aspect ratio on the placed
# database, before the clock tree and hold repair, then sizes, channels and the spine
# of the checked database, with its utilization reported beside the judged one
own_orfs_dirs = RESULTS_DIR=$(CURDIR)/$(OWN_CHECKS)/$(1)/results LOG_DIR=$(CURDIR)/$(OWN_CHECKS)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(OWN_CHECKS)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(OWN_CHECKS)/$(1)/objects
outline_check = @mkdir -p $(OWN_CHECKS)/$(2) && \
  for database in $(3) $(4); do \
    if [ ! -f $$database ]; then echo "FAIL outline $(2): no database $$database"; exit 1; fi; \
  done; \
  $(1) $(call own_orfs_dirs,$(2)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
    RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$(CURDIR)/$(4) > $(OWN_CHECKS)/$(2)/floorplan.log 2>&1; \
  OUTLINE_DESIGN=$(2) CHECK_DATABASE=$(3) OUTLINE_FLOORPLAN_LOG=$(OWN_CHECKS)/$(2)/floorplan.log \
    $(LAYOUT_RUN) scripts/check_outline.tcl > $(OWN_CHECKS)/$(2)/outline.log 2>&1; \
  code=$$?; grep -E "^FAIL " $(OWN_CHECKS)/$(2)/outline.log | grep -v "^FAIL outline" | sed "s/^/  /"; \
  grep -E "^(PASS|FAIL) outline" $(OWN_CHECKS)/$(2)/outline.log || \
    echo "FAIL outline $(2): ended with code $$code and no verdict, see $(OWN_CHECKS)/$(2)/outline.log"; \
  exit $$code

check-outline-engine:
	$(call outline_check,$(ORFS),prs_engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_BUILD)/results/3_place.odb)

check-outline-cluster:
	$(call outline_check,$(CLUSTER_ORFS),prs_cluster,$(CLUSTER_CHECK_DATABASE),$(CLUSTER_BUILD)/results/3_place.odb)

# every check, going on past a failure, with one line each at the end
OWN_CHECK_TARGETS := check-scan-engine check-scan-cluster check-known check-known-engine check-known-cluster \
  check-reorder-read check-vt-engine check-vt-cluster check-idle-power check-idle-power-cluster check-flat-timing \
  check-outline-engine check-outline-cluster
own-checks:
	@mkdir -p $(OWN_CHECKS)
	@set -o pipefail; failed=""; for target in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -s $$target 2>&1 | tee $(OWN_CHECKS)/$$target.log || \
	    failed="$$failed $$target"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "own checks: $$(( $(words $(OWN_CHECK_TARGETS)) - count )) passed, $$count failed"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# The checks that judge a netlist, again on the ECO'd databases and their
# sign-off runs, into a folder of their own. The kit update bans every xp cell.
ECO_OWN_CHECK_TARGETS := check-scan-engine check-scan-cluster check-known-engine check-known-cluster \
  check-vt-engine check-vt-cluster check-idle-power check-idle-power-cluster check-flat-timing
own-checks-eco:
	@$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS="$(ECO_OWN_CHECK_TARGETS)" \
	  OWN_CHECKS=$(OWN_CHECKS)/eco CHECK_ENGINE_BUILD=$(ECO_BUILD) CHECK_CLUSTER_BUILD=$(ECO_CLUSTER_BUILD) \
	  CHECK_ENGINE_SIGNOFF=$(ECO_SIGNOFF) CHECK_CLUSTER_SIGNOFF=$(ECO_CLUSTER_SIGNOFF) BANNED_CELLS="HB* *xp*"

# Each check on an input made bad on purpose, from the files in tests/cases. Every one
# of them must fail with the message of its fault:
# $(call expect_fail,FAULT,PATTERN,COMMAND), where PATTERN is an extended regular
# expression that a line of the command's output must match. A pass, a crash, a
# missing program or another message fails the bad input's check. Make reads a
# pattern as a call argument, so its parentheses must pair and a comma is
# written $(comma).
BAD := $(OWN_CHECKS)/bad
comma := ,
expect_fail = @echo "bad input: $(1)"; \
  output=$$({ $(3); } 2>&1); code=$$?; printf '%s\n' "$$output"; \
  if [ $$code -eq 0 ]; then echo "BAD INPUT PASSED: $(1)"; exit 1; fi; \
  if ! grep -qE -- '$(2)' <<< "$$output"; then \
    echo "BAD INPUT FAILED WITHOUT ITS MESSAGE: $(1): code $$code, no line matches '$(2)'"; exit 1; fi; \
  echo "bad input failed with its message: $(1)"
check-bad-inputs: $(CELL_MODELS)
	$(call export_design,scan_shift engine,$(ENGINE_CHECK_DATABASE),$(ENGINE_CHECK_NETLIST))
	@mkdir -p $(BAD)/rtl
	python3 tests/cases/swap_scan_links.py $(ENGINE_CHECK_NETLIST) $(ENGINE_CHAINS) 2 100 300 $(BAD)/swapped.v
	$(call expect_fail,two scan links swapped,order: [0-9]+ flops checked$(comma) [1-9][0-9]* wrong$(comma) first .*\(chain 2$(comma) flop (100|300)\), \
	  python3 scripts/scan_shift.py --level engine \
	  --netlist $(BAD)/swapped.v --chains $(ENGINE_CHAINS) --models $(SIM_MODELS) --work $(BAD)/scan_swapped \
	  --simulate $(SIMULATE))
	awk -v chain=3 -f tests/cases/flip_scan_parity.awk $(ENGINE_CHAINS) > $(BAD)/scan_chains_parity.txt
	$(call expect_fail,one chain parity inverted,chain 3 scan bit [0-9]+: .* ([0-9]+) bits compared$(comma) \1 wrong, \
	  python3 scripts/scan_shift.py --level engine \
	  --netlist $(ENGINE_CHECK_NETLIST) --chains $(BAD)/scan_chains_parity.txt --models $(SIM_MODELS) \
	  --work $(BAD)/scan_parity --simulate $(SIMULATE))
	cp rtl/prs_cluster_output.sv $(BAD)/rtl/ && patch -s -p1 -d $(BAD) < tests/cases/output_valid_reset.patch
	$(call expect_fail,output valid without reset,^FAIL control_known .*cluster clk [1-9][0-9]* of [0-9]+, \
	  python3 scripts/control_known.py --tests resets \
	  --replace rtl/prs_cluster_output.sv=$(BAD)/rtl/prs_cluster_output.sv --work $(BAD)/known \
	  --simulate $(SIMULATE))
	$(call expect_fail,half the cells SLVT,^FAIL vt_share slvt_heavy.def: SLVT 50.0% of 4 cells .limit $(SLVT_LIMIT_PCT)%, \
	  python3 scripts/vt_share.py tests/cases/slvt_heavy.def \
	  --limit-pct $(SLVT_LIMIT_PCT) --banned "$(BANNED_CELLS)")
	$(call expect_fail,kit update bans every xp cell,^FAIL vt_share engine .* [1-9][0-9]* banned instances of [0-9]+ cells matching \*xp\*, \
	  python3 scripts/vt_share.py \
	  $(basename $(ENGINE_CHECK_NETLIST)).def --level engine --limit-pct $(SLVT_LIMIT_PCT) --banned "*xp*")
	$(call expect_fail,idle activity swapped with the workload,^FAIL idle_power: idle [0-9.]+ mW of workload [0-9.]+ mW is [0-9.]+%, \
	  python3 scripts/idle_power.py \
	  --engine-netlist $(ENGINE_CHECK_NETLIST) --cell-models $(CELL_MODELS) --libs $(TYPICAL_CELL_LIBS) \
	  $(ENGINE_MACRO_LIBS) --limit-pct $(IDLE_LIMIT_PCT) --swap --work $(BAD)/power --simulate $(SIMULATE) \
	  --layout $(OPENROAD_EXE) --threads $(THREADS))
	@rm -f $(BAD)/cluster_moved.odb; if [ -f $(CLUSTER_CHECK_DATABASE) ]; then \
	  CHECK_DATABASE=$(CLUSTER_CHECK_DATABASE) MOVE_INSTANCE=u_engine_se MOVE_X_UM=2 \
	    MOVE_OUTPUT=$(CURDIR)/$(BAD)/cluster_moved.odb $(LAYOUT_RUN) tests/cases/move_block.tcl > $(BAD)/move.log 2>&1; \
	fi
	$(call expect_fail,an engine moved 2 um east,^  FAIL channel u_engine_sw to u_engine_se: [0-9.]+ um$(comma) at most, \
	  $(MAKE) --no-print-directory -s check-outline-cluster \
	  CLUSTER_CHECK_DATABASE=$(BAD)/cluster_moved.odb OWN_CHECKS=$(BAD))
	sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 60 /' $(CLUSTER_SDC) > $(BAD)/hold_uncertainty.sdc
	$(call expect_fail,hold uncertainty raised to 60 ps across the levels,^FAIL flat_timing func fast: [^;]*hold clk, \
	  $(MAKE) --no-print-directory -s check-flat-timing FLAT_MODES=func FLAT_CORNERS=fast CLUSTER_SDC=$(BAD)/hold_uncertainty.sdc OWN_CHECKS=$(BAD))
	sed '/prs_macros/d' $(ENGINE_SDC) > $(BAD)/engine_global_derate.sdc
	$(call expect_fail,the engine's SRAMs at the global derate across the levels,^FAIL flat_timing func slow: macros left at the global derate: fakeram, \
	  $(MAKE) --no-print-directory -s check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow ENGINE_SDC=$(BAD)/engine_global_derate.sdc OWN_CHECKS=$(BAD))
	sed '0,/\["M9", /s//["M9", 1/' signoff/prs_cluster.bumps.toml > $(BAD)/bumps.toml
	$(call expect_fail,one bump feed point moved,^FAIL bumps: $(BAD)/bumps.toml differs from, \
	  $(MAKE) --no-print-directory -s cluster-check-bumps \
	  CLUSTER_ENGINE_BUILD=0 CLUSTER_BUMPS=$(BAD)/bumps.toml)
	$(MAKE) --no-print-directory -s check-bad-reorder-read
	$(MAKE) --no-print-directory -s check-bad-phv-hold
	$(MAKE) --no-print-directory -s check-bad-macro-models
	$(MAKE) --no-print-directory -s check-bad-phv-port
	$(MAKE) --no-print-directory -s check-bad-handoff
	$(MAKE) --no-print-directory -s check-bad-pin-edges
	@echo "every bad input failed"

# The cluster's top is renamed in a copy and wrapped by tests/cases/phv_port_faults.sv, so
# that each fault sits at the pins whatever the output stage inside is. The runs must pass
# first behind the wrapper with no fault.
phv_port_run = python3 scripts/bench_runs.py --tests $(2) --plusargs +port_fault=$(1) \
  --replace rtl/prs_cluster.sv=$(BAD)/rtl/prs_cluster_core.sv --extra tests/cases/phv_port_faults.sv \
  --work $(BAD)/phv_port_$(1) --simulate $(SIMULATE)
check-bad-phv-port:
	@mkdir -p $(BAD)/rtl
	sed 's/^module prs_cluster\b/module prs_cluster_core/' rtl/prs_cluster.sv > $(BAD)/rtl/prs_cluster_core.sv
	@grep -q '^module prs_cluster_core\b' $(BAD)/rtl/prs_cluster_core.sv || \
	  { echo "FAIL phv_port: rtl/prs_cluster.sv has no module prs_cluster to rename"; exit 1; }
	$(call phv_port_run,none,"phv_toggle phv_stall phv_wrap phv_reset")
	$(call expect_fail,phv_ready low between two transfers of a toggling stretch reaches the core as high,^  phv_toggle: BENCH FAIL cycle [0-9]+: phv_valid$(comma) phv_data or phv_status changed before the transfer, \
	  $(call phv_port_run,toggle_hold,phv_toggle))
	$(call expect_fail,the PHV taken after a stall of 64 cycles or more is delivered twice,^  phv_stall: BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*; word 0 [0-9a-f]{16}$(comma) expected [0-9a-f]{16}, \
	  $(call phv_port_run,stall_twice,phv_stall))
	$(call expect_fail,phv_ready low after the transfer of sequence number 63 reaches the core as high,^  phv_wrap: BENCH FAIL cycle [0-9]+: phv_valid$(comma) phv_data or phv_status changed before the transfer, \
	  $(call phv_port_run,wrap_hold,phv_wrap))
	$(call expect_fail,phv_ready falling before the core reset state reaches the core as high,^  phv_reset: BENCH FAIL cycle [0-9]+: phv_valid$(comma) phv_data or phv_status changed before the transfer, \
	  $(call phv_port_run,reset_hold,phv_reset))
	$(call expect_fail,a PHV held at the core reset is offered again after it,^  phv_reset: BENCH FAIL cycle [0-9]+: phv_valid high after the core reset \(offset -?[0-9]+\) with no header offered, \
	  $(call phv_port_run,reset_keep,phv_reset))

# The reorder buffer's files give unknown read data after an edge without a read,
# as the kit's model does. REORDER_RTL can name a copy of the reorder buffer.
REORDER_RTL ?= rtl/prs_cluster_reorder.sv
reorder_read_run = python3 scripts/bench_runs.py --tests $(1) --plusargs $(2) \
  --replace rtl/prs_cluster_reorder.sv=$(REORDER_RTL) --work $(OWN_CHECKS)/reorder_read/$(3) --simulate $(SIMULATE)
check-reorder-read:
	@status=0; \
	$(call reorder_read_run,phv_port,,phv_port) || status=1; \
	$(call reorder_read_run,random,+seed=5,random_seed5) || status=1; \
	exit $$status

check-bad-reorder-read:
	@mkdir -p $(BAD)/rtl
	cp rtl/prs_cluster_reorder.sv $(BAD)/rtl/ && patch -s -p1 -d $(BAD) < tests/cases/reorder_no_reread.patch
	$(call expect_fail,a reorder word waiting for the output stage is not read again,^  phv_port: BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*; word 0 x{16}$(comma) expected, \
	  $(MAKE) --no-print-directory -s check-reorder-read REORDER_RTL=$(BAD)/rtl/prs_cluster_reorder.sv OWN_CHECKS=$(BAD))

# The engine's PHV return with the kit's register file model, whose read data is
# unknown after an edge without a read. ENGINE_PHV_RTL can name a copy of the PHV banks.
ENGINE_PHV_RTL ?= rtl/prs_engine_phv.sv
PHV_HOLD_TESTS ?= idle phv_hold
check-phv-hold:
	@python3 scripts/bench_runs.py --tests "$(PHV_HOLD_TESTS)" --replace rtl/prs_engine_phv.sv=$(ENGINE_PHV_RTL) \
	  --work $(OWN_CHECKS)/phv_hold --simulate $(SIMULATE)

check-bad-phv-hold:
	@mkdir -p $(BAD)/rtl
	cp rtl/prs_engine_phv.sv $(BAD)/rtl/ && patch -s -p1 -d $(BAD) < tests/cases/phv_read_once.patch
	$(call expect_fail,idle with the next PHV's first quarter read once while a PHV is offered,^  idle: BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*; word 0 x{16}$(comma) expected, \
	  $(MAKE) --no-print-directory -s check-phv-hold PHV_HOLD_TESTS=idle \
	  ENGINE_PHV_RTL=$(BAD)/rtl/prs_engine_phv.sv OWN_CHECKS=$(BAD))
	$(call expect_fail,phv_hold with the next PHV's first quarter read once while a PHV is offered,^  phv_hold: BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*; word 0 x{16}$(comma) expected, \
	  $(MAKE) --no-print-directory -s check-phv-hold PHV_HOLD_TESTS=phv_hold \
	  ENGINE_PHV_RTL=$(BAD)/rtl/prs_engine_phv.sv OWN_CHECKS=$(BAD))

# Each macro model on tb/macro_models_tb.sv, which holds all four macros and checks the
# one that +macro names, in four states and in two. A file list takes MODEL as the model
# of MACRO and the others from models/: $(call macro_model_list,MACRO,MODEL,LIST)
MACRO_MODELS := fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64
MACRO_WORK = $(OWN_CHECKS)/macro_models
bench_verdict = if [ $$code -eq 0 ] && ! grep -q "BENCH FAIL" $(1) && \
  [ "$$(grep "^BENCH " $(1) | tail -n 1)" = "BENCH PASS" ]; then echo "  $(2): BENCH PASS"; \
  else grep -s -m 3 "BENCH FAIL" $(1) | sed "s/^/    /"; echo "  $(2): failed, see $(1)"; false; fi
macro_model_list = mkdir -p $(dir $(3)) && { \
  for model in $(MACRO_MODELS); do \
    if [ $$model = $(1) ]; then echo $(CURDIR)/$(2); else echo $(CURDIR)/models/$$model.sv; fi; \
  done; echo $(CURDIR)/models/fakeram_model.sv; echo $(CURDIR)/tb/macro_models_tb.sv; } > $(3)

# four states: $(call macro_four_states,MACRO,LIST,LOG)
macro_four_states = rm -f $(3); $(SIMULATE) $(3) $(2) macro_models_tb +macro=$(1); code=$$?; \
  $(call bench_verdict,$(3),$(1) in four states)

# Verilator's build of the bench runs in two states, where the unknown read data is the
# last word read, inverted: $(call macro_two_state_build,LIST,FOLDER), then
# $(call macro_two_states,MACRO,FOLDER)
macro_two_state_build = rm -rf $(2) && mkdir -p $(2) && \
  { verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
      --top-module macro_models_tb --Mdir $(2) -o macro_models -f $(1) > $(2)/build.log 2>&1 || \
    { echo "  two states: no build, see $(2)/build.log"; false; }; }
macro_two_states = $(2)/macro_models +macro=$(1) > $(2)/$(1).log 2>&1; code=$$?; \
  $(call bench_verdict,$(2)/$(1).log,$(1) in two states)

check-macro-models:
	@status=0; $(call macro_model_list,none,,$(MACRO_WORK)/models.f); \
	for macro in $(MACRO_MODELS); do \
	  { $(call macro_four_states,$$macro,$(MACRO_WORK)/models.f,$(MACRO_WORK)/$$macro.log); } || status=1; \
	done; \
	if $(call macro_two_state_build,$(MACRO_WORK)/models.f,$(MACRO_WORK)/two); then \
	  for macro in $(MACRO_MODELS); do \
	    { $(call macro_two_states,$$macro,$(MACRO_WORK)/two); } || status=1; \
	  done; \
	else status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS macro_models: $(words $(MACRO_MODELS)) macros in four and two states"; \
	else echo "FAIL macro_models"; fi; exit $$status

# A former holding model keeps its read data while the enable is low, which both states
# see. Only four states see it read data for an unknown enable or address, or keep its
# array after an unknown write enable or write address: two states have no unknown
# value, and the bench leaves those checks out there.
HOLDING_MODELS = tests/cases/holding_models
define bad_macro_model
@$(call macro_model_list,$(1),$(HOLDING_MODELS)/$(1).sv,$(BAD)/macro_models/$(1).f)
$(call expect_fail,the former holding model of $(1) in four states,^    BENCH FAIL $(1): edge 1 with the enable low reads [0-9a-f]+$(comma) expected every bit unknown, \
  $(call macro_four_states,$(1),$(BAD)/macro_models/$(1).f,$(BAD)/macro_models/$(1).log))
$(call expect_fail,the former holding model of $(1) in two states,^    BENCH FAIL $(1): edge 1 with the enable low reads [0-9a-f]+$(comma) expected the last word read inverted, \
  $(call macro_two_state_build,$(BAD)/macro_models/$(1).f,$(BAD)/macro_models/two_$(1)) && \
  $(call macro_two_states,$(1),$(BAD)/macro_models/two_$(1)))
endef

check-bad-macro-models:
	$(call bad_macro_model,fakeram_256x128)
	$(call bad_macro_model,fakeram7_128x64)
	$(call bad_macro_model,fakeram7_64x256)
	$(call bad_macro_model,fakeregfile_64x64)

# Fills cut by a core reset, in the fill_reset run and in the resets run that holds
# its cases, with scripts/fill_reset_probe.sv at the engine ports. FILL_TABLE_RTL and
# FILL_DISPATCH_RTL can name copies of the engine's table unit and of the dispatch.
FILL_TABLE_RTL ?= rtl/prs_engine_table.sv
FILL_DISPATCH_RTL ?= rtl/prs_cluster_dispatch.sv
FILL_RESET_TESTS ?= fill_reset resets
check-fill-reset:
	@python3 scripts/bench_runs.py --tests "$(FILL_RESET_TESTS)" \
	  --replace rtl/prs_engine_table.sv=$(FILL_TABLE_RTL) rtl/prs_cluster_dispatch.sv=$(FILL_DISPATCH_RTL) \
	  --extra scripts/fill_reset_probe.sv --tops fill_reset_probe \
	  --work $(OWN_CHECKS)/fill_reset --simulate $(SIMULATE) && \
	  for test in $(FILL_RESET_TESTS); do \
	    grep -E "^fill_reset probe: [1-9][0-9]* of [0-9]+ probe headers" $(OWN_CHECKS)/fill_reset/$$test.log && \
	    grep -E "^fill_reset probe: [1-9][0-9]* fills at idle engine sw" $(OWN_CHECKS)/fill_reset/$$test.log || \
	    { echo "FAIL fill_reset: no probe summary in $(OWN_CHECKS)/fill_reset/$$test.log"; exit 1; }; \
	  done && \
	  echo "PASS fill_reset: $(FILL_RESET_TESTS) with $(FILL_TABLE_RTL) and $(FILL_DISPATCH_RTL)"

check-bad-fill-reset:
	@mkdir -p $(BAD)/rtl
	$(call expect_fail,fill_reset with a fill taken at its start,^  fill_reset: BENCH FAIL cycle [0-9]+: fill_reset spacing 0: engine sw parsed row [0-9]+ with the old row, \
	  $(MAKE) --no-print-directory -s check-fill-reset FILL_RESET_TESTS=fill_reset \
	  FILL_TABLE_RTL=tests/cases/fill_reset/prs_engine_table.sv OWN_CHECKS=$(BAD))
	$(call expect_fail,resets with a fill taken at its start,^  resets: BENCH FAIL cycle [0-9]+: fill_reset spacing 0: engine sw parsed row [0-9]+ with the old row, \
	  $(MAKE) --no-print-directory -s check-fill-reset FILL_RESET_TESTS=resets \
	  FILL_TABLE_RTL=tests/cases/fill_reset/prs_engine_table.sv OWN_CHECKS=$(BAD))
	$(call expect_fail,ready for a fill at its start,^  fill_reset: BENCH FAIL cycle [0-9]+: fill_reset probe: engine sw$(comma) idle$(comma) raised tbl_ready for a fill [0-9]+ cycles after tbl_valid$(comma) expected 256 to 260, \
	  $(MAKE) --no-print-directory -s check-fill-reset FILL_RESET_TESTS=fill_reset \
	  FILL_TABLE_RTL=tests/cases/fill_reset/prs_engine_table.sv OWN_CHECKS=$(BAD))
	cp rtl/prs_cluster_dispatch.sv $(BAD)/rtl/ && patch -s -p1 -d $(BAD) < tests/cases/fill_reset/dispatch_start_nw.patch
	$(call expect_fail,the first header after a core reset dispatched to engine nw,^  fill_reset: BENCH FAIL cycle [0-9]+: fill_reset probe spacing 0: engine nw took row 0 \(sequence number 0\)$(comma) which the dispatch order gives to engine sw, \
	  $(MAKE) --no-print-directory -s check-fill-reset FILL_RESET_TESTS=fill_reset \
	  FILL_DISPATCH_RTL=$(BAD)/rtl/prs_cluster_dispatch.sv OWN_CHECKS=$(BAD))

# The next key's KEY_OFFSET over all its six bits. The key_offset run, and the errors
# run of the sign-off bench that holds its cases, at the engines' own WINDOW_BYTES of
# 48, where KEY_OFFSET 32 and up breaks the reach rule, and the key_offset run with
# scripts/window_64.sv at 64, where KEY_OFFSET 32 to 45 is within the reach of 49, with
# the sign-off bench's two random runs at 64 too. The other runs of that bench are not
# run at 64: the errors run counts its edge cases' codes by hand for a reach of 33.
# DECODE_RTL and MODEL_TB can name copies of the engine's decode and of the model.
DECODE_RTL ?= rtl/prs_engine_decode.sv
MODEL_TB ?= tb/prs_ref_model.sv
KEY_OFFSET_WINDOWS ?= 48 64
key_offset_runs = python3 scripts/bench_runs.py --tests "$(1)" $(2) \
  --replace rtl/prs_engine_decode.sv=$(DECODE_RTL) tb/prs_ref_model.sv=$(MODEL_TB) \
  --work $(OWN_CHECKS)/key_offset/$(3) --simulate $(SIMULATE)
WINDOW_64 = --root prs_cluster_tb_window_64 --extra scripts/window_64.sv --defines PRS_WINDOW_BYTES=64
check-key-offset:
	@for window in $(KEY_OFFSET_WINDOWS); do \
	  case $$window in \
	    48) $(call key_offset_runs,key_offset errors,,48) && \
	        for test in key_offset errors; do \
	          grep -E "^key_offset: reach 33, KEY_OFFSET 32 or more in 0 states within the reach and [1-9][0-9]* outside" \
	            $(OWN_CHECKS)/key_offset/48/$$test.log || \
	            { echo "FAIL key_offset: no reach line in $(OWN_CHECKS)/key_offset/48/$$test.log"; exit 1; }; \
	        done ;; \
	    64) $(call key_offset_runs,key_offset,$(WINDOW_64),64) && \
	        grep -E "^key_offset: reach 49, KEY_OFFSET 32 or more in [1-9][0-9]* states within the reach" \
	          $(OWN_CHECKS)/key_offset/64/key_offset.log && \
	        $(call key_offset_runs,random,$(WINDOW_64) --plusargs +seed=2,64_seed_2) && \
	        $(call key_offset_runs,random,$(WINDOW_64) --plusargs +seed=5,64_seed_5) ;; \
	    *) echo "FAIL key_offset: no run at WINDOW_BYTES $$window"; false ;; \
	  esac || { echo "FAIL key_offset at WINDOW_BYTES $$window"; exit 1; }; \
	done && \
	echo "PASS key_offset: WINDOW_BYTES $(KEY_OFFSET_WINDOWS) with $(DECODE_RTL) and $(MODEL_TB)"

check-bad-key-offset:
	@mkdir -p $(BAD)/rtl $(BAD)/tb
	cp rtl/prs_engine_decode.sv $(BAD)/rtl/ && patch -s -p1 -d $(BAD) < tests/cases/key_offset/decode_bit5.patch
	cp tb/prs_ref_model.sv $(BAD)/tb/ && patch -s -p1 -d $(BAD) < tests/cases/key_offset/model_bit5.patch
	$(call expect_fail,KEY_OFFSET bit 5 dropped at WINDOW_BYTES 48,^  key_offset: BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*status 161 \(NO_MATCH\)$(comma) expected 400 \(OUTSIDE_WINDOW\), \
	  $(MAKE) --no-print-directory -s check-key-offset KEY_OFFSET_WINDOWS=48 \
	  DECODE_RTL=$(BAD)/rtl/prs_engine_decode.sv OWN_CHECKS=$(BAD))
	$(call expect_fail,KEY_OFFSET bit 5 dropped in the errors run,^  errors: BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*status 161 \(NO_MATCH\)$(comma) expected 400 \(OUTSIDE_WINDOW\), \
	  $(MAKE) --no-print-directory -s check-key-offset KEY_OFFSET_WINDOWS=48 \
	  DECODE_RTL=$(BAD)/rtl/prs_engine_decode.sv OWN_CHECKS=$(BAD))
	$(call expect_fail,KEY_OFFSET bit 5 dropped at WINDOW_BYTES 64,^  key_offset: BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*status 161 \(NO_MATCH\)$(comma) expected 061 \(NONE\), \
	  $(MAKE) --no-print-directory -s check-key-offset KEY_OFFSET_WINDOWS=64 \
	  DECODE_RTL=$(BAD)/rtl/prs_engine_decode.sv OWN_CHECKS=$(BAD))
	$(call expect_fail,KEY_OFFSET bit 5 dropped in the engines and in the model at WINDOW_BYTES 64,^  key_offset: BENCH FAIL cycle [0-9]+: key_offset: [0-9]+ PHVs ended with NONE and [0-9]+ with OUTSIDE_WINDOW$(comma) expected [0-9]+ and [0-9]+, \
	  $(MAKE) --no-print-directory -s check-key-offset KEY_OFFSET_WINDOWS=64 \
	  DECODE_RTL=$(BAD)/rtl/prs_engine_decode.sv MODEL_TB=$(BAD)/tb/prs_ref_model.sv OWN_CHECKS=$(BAD))
