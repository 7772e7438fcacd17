Kit update 8: the kit update ECO on Base 7
==========================================

The kit update ECO ran unchanged in method on Base 7's routed databases,
the engine first, then the cluster on the ECO'd engine's views. Figures are
from ``make signoff SIGNOFF_ARGS=--record`` at a06bbc5 in a fresh clone whose
build folder held the clean run's engine builds (``engine-eco-signoff-8.txt``,
``cluster-eco-signoff-8.txt``, ``eco-own-checks-8.txt``). The engine's
``[frozen]`` exceptions list ``load_slew*`` again (b55edb8), since this ECO
took out one load buffer of Base 7's engine.

Cost
----

Counts of changed cells and rerouted nets are sign-off's ``[frozen]``
figures.

====================================  ============================  ============================
Figure                                Kit update 7 (Base 6)         Kit update 8 (Base 7)
====================================  ============================  ============================
Engine setup SS, base to ECO          +79.8 to +55.4 ps             +65.3 to +46.1 ps
Engine hold FF, base to ECO           +3.6 to +3.4 ps               +3.0 to +8.7 ps
Engine placed cells, base to ECO      24,020 to 25,878              24,043 to 26,154
Engine cells added / removed          2,921 / 1,063                 3,197 / 1,086
Engine cells resized / moved          10,447 / 6,446                10,197 / 6,299
Engine nets routed again              17,809                        17,806
Engine standard cells, workload       6.17 to 7.32 mW               6.07 to 7.19 mW
Cluster setup SS, base to ECO         +75.2 to +33.1 ps             +31.2 to +5.3 ps
Cluster hold FF, base to ECO          +6.1 to +6.1 ps               +5.4 to +7.9 ps
Cluster placed cells, base to ECO     24,905 to 25,435              24,548 to 25,543
Cluster cells added / removed         530 / 0                       995 / 0
Cluster cells resized / moved         4,179 / 3,408                 4,539 / 3,695
Cluster nets routed again             13,103                        13,717
Cluster standard cells, workload      8.13 to 8.45 mW               8.21 to 8.61 mW
IR drop, engine and cluster           0.40% and 2.28%               0.57% and 2.26%
====================================  ============================  ============================

Both configurations sign off (``prs_engine_eco``: SIGNOFF PASS, 29 checks;
``prs_cluster_eco``: SIGNOFF PASS, 30 checks), with no xp cell and every
spare unchanged in kind and place. The cluster's setup at SS after the ECO is
thin (+5.3 ps), on the path from engine nw's outputs into the reorder
buffer's ``ready_q[3]``. The header inputs into the FIFO files' write enables,
which missed by 6.0 to 7.0 ps before the files' write clocks were held to
60 ps ahead of the spine's mean at SS, now meet setup. The crossings take ``aclk`` 56.0 ps late
and 59.8 ps early at the fast corner (``make eco-cluster-crossings``). The own
checks on the ECO'd netlists passed 9 of 9.

The engine's standard cells after the ECO take 7.19 mW, under release 1.1's
7.39; the cluster's 8.61 mW is above its 8.09 (open).
