# Settings of the cluster's kit update ECO. Its make rule takes this file's
# digest, so the ECO is made again when they change.
#
# Hold is repaired with the 5 ps that the cluster's own repair on the routes
# keeps, since the base ends at +9 ps. Slew and load are repaired on the nets
# over an aim alone: 320 ps less the base flow's 25% on the global routes, and
# 5% less on the extracted ones. Hold is repaired in the first round only
# where it misses, and up to three rounds on the extracted wires follow. Slew
# is repaired in those rounds alone, since buffers that the first round put in
# on the global routes' estimates came out on long slow routes. With the base
# flow's 15% on the extracted routes, the first of them repaired 102 nets on
# route 11 and routed 1,195 again, and a new buffer west of a reorder file
# column came out on a route round the column, 210 um long for 33 um of
# distance, and two later rounds left slew misses (record Cluster ECO 3). With
# 5% it repairs 15 nets and routes 226 again. A round that leaves setup worse
# is followed by another here, which buffers such a route again. Cells that
# only change Vt keep their wires, and the unchanged logic may move a little
# when the swapped cells are legalized.
# A net that a round's reroute took more than five times its pins' span is
# routed again alone after the rounds. On the base with the fixed engine one
# such slew buffer net ran 242 um for 44 um and left setup at -3.5 ps.
# ECO_CLUSTER_ARGS=ECO_FULL_ROUTE=1 routes every net again from a full global
# route, as tries 2 and 3 of the record Cluster ECO 2 did on route 9.
ECO_CLUSTER_THREADS ?= 8
ECO_CLUSTER_SETTINGS := HOLD_SLACK_MARGIN=5 ECO_SLEW_AIM_PS=240 ECO_ROUTED_SLEW_AIM_PS=304 \
  ECO_HOLD_IF_MISSED=1 ECO_ROUNDS=3 ECO_ROUND_AFTER_WORSE=1 ECO_KEEP_VT_WIRES=1 \
  ECO_FIRST_KINDS="setup hold" ECO_LOCK_HELD_ONLY=1 ECO_DETOUR_RATIO=5 ECO_CLOCK_GROWTH=1.2
