# Hold buffers and repeaters of a routed level, traced to launch and capture
#
# $(call hold_trace,DATABASE,SIGNOFF_DIR,MACRO_LIBS_SS,MACRO_LIBS_FF,OUT,SDC): one
# session a corner, SS first for its arrivals, then FF for the chains; then the
# repeaters at FF.
hold_trace = @out=$(strip $(5)); mkdir -p $$out && \
  for corner in SS FF; do \
    case $$corner in SS) libs="$(SLOW_CELL_LIBS) $(3)";; FF) libs="$(FAST_CELL_LIBS) $(4)";; esac; \
    TRACE_LIBS="$$libs" TRACE_DATABASE=$(1) TRACE_SPEF=$(2)/parasitics/$$corner.spef \
    TRACE_SDC=$(strip $(6)) TRACE_CORNER=$$corner TRACE_OUT=$$out TRACE_SLOW_ARRIVALS=$$out/clock_SS.txt \
      $(LAYOUT_RUN) scripts/hold_trace.tcl > $$out/hold_$$corner.log 2>&1 \
      || { tail -5 $$out/hold_$$corner.log; exit 1; }; \
  done && \
  TRACE_LIBS="$(FAST_CELL_LIBS) $(4)" TRACE_DATABASE=$(1) TRACE_SPEF=$(2)/parasitics/FF.spef TRACE_SDC=$(strip $(6)) \
    $(LAYOUT_RUN) scripts/buffer_trace.tcl > $$out/buffers.log 2>&1 || { tail -5 $$out/buffers.log; exit 1; }

cluster-trace:
	$(call hold_trace,$(CLUSTER_RESULTS)/6_final.odb,$(CLUSTER_SIGNOFF), \
	  $(KIT_LIBS)/fakeregfile_64x64.lib $(CLUSTER_ENGINE_SLOW_LIB), \
	  $(KIT_LIBS)/fakeregfile_64x64.lib $(CLUSTER_ENGINE_FAST_LIB),$(CLUSTER_BUILD)/reports/trace,$(CLUSTER_SDC))

engine-trace:
	$(call hold_trace,$(ENGINE_RESULTS)/6_final.odb,$(ENGINE_SIGNOFF),$(ENGINE_MACRO_LIBS),$(ENGINE_MACRO_LIBS), \
	  $(ENGINE_BUILD)/reports/trace,$(ENGINE_SDC))

.PHONY: cluster-trace engine-trace

# Setup and hold of the crossings between clk and aclk and the pin skew that they take,
# one mode and corner a session, on the sign-off run's parasitics where it wrote them,
# else on the flow's final SPEF: $(call crossing_margins,RESULTS,SIGNOFF_DIR,ENGINE_VIEWS,OUT)
CROSSING_SDC ?= $(CLUSTER_SDC)
CROSSING_MODES ?= func shift
crossing_margins = @out=$(strip $(4)); mkdir -p $$out && rm -f $$out/*.log $$out/*.rc $$out/crossings.txt && \
  if [ -f $(2)/parasitics/SS.spef ] && [ -f $(2)/parasitics/FF.spef ]; then \
    signoff=1; source="the sign-off run's, $(2)/parasitics/{SS,TT,FF}.spef"; \
  else \
    signoff=0; source="the flow's final SPEF, $(1)/6_final_{slow,typical,fast}.spef"; \
  fi; \
  sessions=""; not_run=""; \
  for mode in $(CROSSING_MODES); do for corner in SS TT FF; do \
    case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; esac; \
    if [ $$signoff = 1 ]; then spef=$(2)/parasitics/$$corner.spef; else spef=$(1)/6_final_$$view.spef; fi; \
    if [ $$corner = TT ] && [ ! -f $$spef ]; then not_run="TT, no $$spef"; continue; fi; \
    CROSSING_LIBS="$(subst _SS_,_$${corner}_,$(SLOW_CELL_LIBS)) $(KIT_LIBS)/fakeregfile_64x64.lib $(3)/prs_engine_$$view.lib" \
    CROSSING_DATABASE=$(1)/6_final.odb CROSSING_SPEF=$$spef CROSSING_SDC=$(CROSSING_SDC) \
    CROSSING_MODE=$$mode CROSSING_CORNER=$$corner CROSSING_OUT=$$out \
      $(LAYOUT_RUN) scripts/crossing_margins.tcl > $$out/$$mode.$$corner.log 2>&1; \
    echo $$? > $$out/$$mode.$$corner.rc; sessions="$$sessions $$mode.$$corner"; \
  done; done; \
  python3 scripts/crossing_table.py --folder $$out --sessions $$sessions --database $(1)/6_final.odb \
    --constraints $(CROSSING_SDC) --parasitics "$$source" --not-run "$$not_run" > $$out/crossings.txt; \
  status=$$?; cat $$out/crossings.txt; exit $$status

CLUSTER_CROSSINGS ?= $(CLUSTER_BUILD)/reports/crossings
cluster-crossings:
	$(call crossing_margins,$(CLUSTER_RESULTS),$(CLUSTER_SIGNOFF),$(CLUSTER_ENGINE_VIEWS),$(CLUSTER_CROSSINGS))

ECO_CLUSTER_CROSSINGS ?= $(ECO_CLUSTER_BUILD)/reports/crossings
eco-cluster-crossings:
	$(call crossing_margins,$(ECO_CLUSTER_RESULTS),$(ECO_CLUSTER_SIGNOFF),$(ECO_ENGINE_VIEWS),$(ECO_CLUSTER_CROSSINGS))

# With clk and aclk cut apart no crossing is timed, and the report must fail.
check-bad-crossings:
	@mkdir -p $(CLUSTER_CROSSINGS)/bad
	awk -f tests/cases/crossings_async.awk $(CLUSTER_SDC) > $(CLUSTER_CROSSINGS)/bad/prs_cluster.sdc
	@if $(MAKE) --no-print-directory cluster-crossings CROSSING_MODES=func CROSSING_SDC=$(CLUSTER_CROSSINGS)/bad/prs_cluster.sdc \
	  CLUSTER_CROSSINGS=$(CLUSTER_CROSSINGS)/bad/report > $(CLUSTER_CROSSINGS)/bad/crossings.log 2>&1; then \
	  echo "FAIL check-bad-crossings: the report passed with clk and aclk cut apart"; exit 1; \
	fi
	@grep -h "^FAIL crossings" $(CLUSTER_CROSSINGS)/bad/crossings.log

.PHONY: cluster-crossings eco-cluster-crossings check-bad-crossings
