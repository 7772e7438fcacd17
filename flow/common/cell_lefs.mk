# Cell LEFs without the one-site filler
#
# The legalizer keeps one-site gaps out of the rows only when the library has
# no one-site filler. FILLERxp5 is the only one and the kit update bars it, so
# every stage reads copies of the kit's cell LEFs without it, which make writes
# into PRS_CELL_LEFS.

export SC_LEF = $(PRS_CELL_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef
override export ADDITIONAL_LEFS = $(MACRO_LEFS) \
  $(PRS_CELL_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PRS_CELL_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef
