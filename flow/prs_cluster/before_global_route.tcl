# Routing reserve above M2
#
# The platform keeps a quarter of every layer back for the detailed router.
# Over the spine's register files only M5 to M7 are free, and the read data
# and PHV returns that cross a column of files there run straight over it,
# with no pin to reach below. With the quarter kept, the crossings over the
# outer columns of the reorder buffer came out some 800 tracks short on M6,
# and with a tenth they fit. M2, where the cells' pins are reached, keeps its
# quarter.
foreach layer {M3 M4 M5 M6} {
  set_global_routing_layer_adjustment $layer 0.10
}
