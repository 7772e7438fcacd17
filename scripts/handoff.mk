# Views for chip integration, from the ECO'd routed databases, since the kit
# update is the final state of both levels
#
#   make handoff          both levels built from a clean checkout, their views in
#                         build/handoff, and the cluster's read back
#   make handoff-views    the views of the ECO'd databases as they stand
#   make handoff-read     the cluster's LEF and Liberty read back by the timer and the placer

.PHONY: handoff handoff-views handoff-read check-bad-handoff

HANDOFF ?= build/handoff
HANDOFF_ENGINE := $(HANDOFF)/prs_engine
HANDOFF_CLUSTER := $(HANDOFF)/prs_cluster

# The engine's abstract and timing views are those the cluster's ECO was closed with.
$(HANDOFF_ENGINE)/%: $(ECO_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_CLUSTER)/%: $(ECO_CLUSTER_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

handoff-views: $(call view_files,prs_engine,$(HANDOFF_ENGINE)) $(call view_files,prs_cluster,$(HANDOFF_CLUSTER))

# The ECOs copy the routed databases they start from rather than name them as
# prerequisites, so each level is built in a make call of its own.
handoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory cluster-final CLUSTER_ENGINE_BUILD=0
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-cluster-views
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-read

# Read-back as chip integration reads the views: the timer takes each corner's
# Liberty in a session of its own with a one-instance wrapper, and the placer
# places one instance in a die. A failed read, an error message, or a pin or
# arc missing fails.
HANDOFF_READ_LEF ?= $(HANDOFF_CLUSTER)/prs_cluster.lef
HANDOFF_READ_LIBS ?= $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CLUSTER)/prs_cluster_$(corner).lib)
HANDOFF_READ_SDC ?= $(HANDOFF_CLUSTER)/prs_cluster_func.sdc
HANDOFF_READ_WORK ?= $(HANDOFF)/read

# Bit 0 of each AXI4-Lite response is tied low, so it has no arc.
HANDOFF_CONSTANT_OUTPUTS := s_axi_bresp[0] s_axi_rresp[0]

# $(call read_verdict,CHECK,LOG) right after the session
read_verdict = code=$$?; \
  grep -E "^(FAULT |\[ERROR|Error)" $(2) | sed "s/^/  /"; \
  if [ $$code -eq 0 ] && ! grep -qE "^(FAULT |\[ERROR|Error)" $(2) && grep -q "^PASS $(1)" $(2); then \
    grep "^PASS $(1)" $(2); \
  else \
    grep "^FAIL $(1)" $(2) || echo "FAIL $(1): ended with code $$code, see $(2)"; false; \
  fi

handoff-read:
	@mkdir -p $(HANDOFF_READ_WORK)
	@status=0; \
	for lib in $(HANDOFF_READ_LIBS); do \
	  corner=$$(basename $$lib .lib); corner=$${corner##*_}; \
	  READ_DESIGN=prs_cluster READ_CORNER=$$corner READ_TECH_LEF=$(firstword $(CELL_LEFS)) \
	    READ_LEF=$(HANDOFF_READ_LEF) READ_LIB=$$lib READ_SDC=$(HANDOFF_READ_SDC) READ_WORK=$(HANDOFF_READ_WORK) \
	    READ_CONSTANT_OUTPUTS="$(HANDOFF_CONSTANT_OUTPUTS)" \
	    $(INTEGRATION_EXE) -exit -no_init -threads $(THREADS) scripts/handoff_timing.tcl \
	    > $(HANDOFF_READ_WORK)/timing_$$corner.log 2>&1; \
	  $(call read_verdict,handoff_timing $$corner,$(HANDOFF_READ_WORK)/timing_$$corner.log) || status=1; \
	done; \
	READ_DESIGN=prs_cluster READ_LEFS="$(CELL_LEFS) $(HANDOFF_READ_LEF)" READ_WORK=$(HANDOFF_READ_WORK) \
	  $(INTEGRATION_EXE) -exit -no_init -threads $(THREADS) scripts/handoff_placement.tcl \
	  > $(HANDOFF_READ_WORK)/placement.log 2>&1; \
	$(call read_verdict,handoff_placement,$(HANDOFF_READ_WORK)/placement.log) || status=1; \
	exit $$status

# The read-back must pass on the views and fail on a LEF that lost phv_valid
# and on a Liberty cut off halfway.
HANDOFF_BAD = $(BAD)/handoff
check-bad-handoff:
	@mkdir -p $(HANDOFF_BAD)
	$(MAKE) --no-print-directory -s handoff-read HANDOFF_READ_WORK=$(HANDOFF_BAD)/views
	awk -v pin=phv_valid -f tests/cases/drop_lef_pin.awk $(HANDOFF_READ_LEF) > $(HANDOFF_BAD)/prs_cluster.lef
	$(call expect_fail,phv_valid left out of the cluster's LEF,^  FAULT [a-z]+: pins not in the LEF: 1 \(phv_valid\), \
	  $(MAKE) --no-print-directory -s handoff-read \
	  HANDOFF_READ_LEF=$(HANDOFF_BAD)/prs_cluster.lef HANDOFF_READ_WORK=$(HANDOFF_BAD)/no_pin)
	awk -f tests/cases/truncate_liberty.awk $(HANDOFF_CLUSTER)/prs_cluster_fast.lib \
	  $(HANDOFF_CLUSTER)/prs_cluster_fast.lib > $(HANDOFF_BAD)/prs_cluster_fast.lib
	$(call expect_fail,the cluster's fast Liberty cut off halfway,^  \[ERROR STA-0164\] [^ ]*prs_cluster_fast\.lib line [0-9]+$(comma) syntax error, \
	  $(MAKE) --no-print-directory -s handoff-read \
	  HANDOFF_READ_LIBS=$(HANDOFF_BAD)/prs_cluster_fast.lib HANDOFF_READ_WORK=$(HANDOFF_BAD)/truncated)
