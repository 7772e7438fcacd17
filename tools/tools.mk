# Programs behind each step, and the settings that belong to one program alone

# The layout program repeats a run exactly only at the same thread count, and
# every routed result on record was made with eight.
THREADS ?= 8

# synthesis: $(call synthesize,TOP,OUT_DIR,FILES,SDC,LIBS,LEFS,DONT_USE[,PARAMETERS])
SYNTH_VERSION = $(shell gatesyn --version)
synthesize = mkdir -p $(2) && \
  DESIGN_NAME=$(1) SYNTH_OUT_DIR=$(2) SYNTH_FILES="$(3)" SDC_FILE=$(4) \
  SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_DONT_USE="$(7)" SYNTH_PARAMETERS="$(8)" SYNTH_THREADS=$(THREADS) \
  SIGNOFF_SDC_DIR=/opt/signoff gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }; \
  grep -h "FLOW-040" $(2)/synth.log

# layout: the stock ORFS make flow with this program in every stage
export OPENROAD_EXE := /usr/local/bin/laypnr
export PNR_TOOL := laypnr

# pictures: the open OpenROAD with its GUI, which reads the DEF
PICTURE_EXE := $(shell command -v openroad)
LAYOUT_VERSION = $(shell laypnr -version 2>&1 | tail -1)

# hand-off read-back: the open OpenROAD and its timer, as chip integration reads the views
INTEGRATION_EXE := $(shell command -v openroad)

# equivalence: $(call prove,TOP,WORK_DIR,FILES,NETLIST,LIBS,STAGES,BUDGET_S)
EQUIV_VERSION = $(shell eqcheck --version)
prove = tools/prove.sh $(1) $(2) "$(3)" $(4) "$(5)" $(6) $(7)

# the programs that CI needs on the machine
TOOL_PROGRAMS := gatesyn laypnr poppy eqcheck
tool-check:
	@for program in $(TOOL_PROGRAMS); do \
	  command -v $$program >/dev/null || { echo "tools: $$program is not installed"; exit 1; }; \
	done
.PHONY: tool-check

# metal-only patch, synthesized onto the spare cells alone:
# $(call map_patch,PATCH_VERILOG,PATCH_SDC,OUT_NETLIST,LIBS,CELLS)
map_patch = PATCH_VERILOG=$(1) PATCH_SDC=$(2) PATCH_OUT=$(3) PATCH_LIBS="$(4)" PATCH_CELLS="$(5)" \
  PATCH_STAGES=$(dir $(3))map_stages gatesyn tools/map_patch.tcl > $(dir $(3))map_patch.log 2>&1 \
  || { tail -20 $(dir $(3))map_patch.log; exit 1; }
