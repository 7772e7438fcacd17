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
