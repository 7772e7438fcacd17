# Slow-corner libraries for synthesis, cells before macros

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM

SLOW_CELL_LIBS := $(foreach flavour,LVT SLVT RVT, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)

CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

ENGINE_MACROS := fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64
ENGINE_MACRO_LIBS := $(foreach macro,$(ENGINE_MACROS),$(KIT_LIBS)/$(macro).lib)
ENGINE_MACRO_LEFS := $(foreach macro,$(ENGINE_MACROS),$(KIT)/lef/$(macro).lef)
