# Kit settings shared by both levels

export PLATFORM = asap7

# LVT is the main flavour; repair may also pick RVT and SLVT
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# Hold buffers are x1 cells, never the HB delay cells, so that the later kit
# update (no xp cells at all) keeps the hold repair as it is.
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L

# FILLERxp5 is the only one-site filler and is barred by the kit update, so it
# stays out now and odd gaps are never left to it. FILLER and the DECAP cells
# are an even number of sites wide and the tap with filler three, which covers
# every gap of two sites or more. Each Vt needs its own, since the filler step
# matches the implant of the neighbours. The platform would add its own list
# for each further Vt, FILLERxp5 among them, which the override stops.
override export FILL_CELLS = $(foreach flavour,L R SL,$(foreach cell,FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 \
  DECAPx10 TAPCELL_WITH_FILLER,$(cell)_ASAP7_75t_$(flavour)))

export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export NUM_CORES ?= 4
export SKIP_REPORT_METRICS ?= 1
