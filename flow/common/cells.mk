# Cells barred from synthesis and repair
#
# The platform's own list would bar every xp cell, which the base build keeps,
# and it is set with '=' after the design's settings, so this list goes on the
# make command line.
#
# Barred everywhere: the flops without a scan twin, the HB delay cells, clock
# gates other than those the RTL places, and RVT. Power recovery in placement
# would otherwise turn almost every LVT cell into RVT, and LVT is to stay the
# main flavour; SLVT remains for the late paths.
DONT_USE_CELLS = HB* DFFHQx4* DFFLQx4* DFFASRHQNx1* ICG* *_ASAP7_75t_R

# Synthesis also leaves out the scan flops, which the flow swaps in after the
# floorplan.
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
