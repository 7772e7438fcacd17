# Routing reserve above M2
#
# The platform keeps a quarter of every layer back for the detailed router.
# At the macros' pin edges the global router ran short of it: the header
# buffer carries about 530 pins of each line on 47 um of its east edge, a slice
# table 267 pins on its channel side, and over a macro only M5 and M6 are
# free. The gcells there need up to about 85% of M3 to M6. The detailed router
# closed those edges without a violation, so M3 to M6 keep a tenth in reserve.
# M2, where the cells' pins are reached, keeps its quarter.
foreach layer {M3 M4 M5 M6} {
  set_global_routing_layer_adjustment $layer 0.10
}
