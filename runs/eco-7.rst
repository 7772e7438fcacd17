Kit update 7: the kit update ECO on Base 6
==========================================

The kit update ECO ran again, unchanged in method, on Base 6's routed
databases: the engine first, then the cluster on the ECO'd engine's views.
Figures are from the working tree's ``make signoff SIGNOFF_ARGS=--record``
at 31d409d (``engine-eco-signoff-7.txt``, ``cluster-eco-signoff-7.txt``,
``eco-own-checks-7.txt``).

Verdicts
--------

* ``prs_engine_eco``: SIGNOFF PASS, 29 checks; no xp cell; every spare
  unchanged in kind and place (``[frozen]`` placement, whose exceptions name
  only the kinds that the ECO changes).
* ``prs_cluster_eco``: every check passed but ``clocks``, which failed only
  on the pending row left from Kit update 6 ("nothing fails under the
  pending row prs_cluster_eco:clocks: remove the row"). Its port skew is
  within the limit on this base: the row was removed, and the clocks check
  run again alone on the same database (``--only clocks``) passed; its lines
  are at the end of the excerpt.

Kit update 6's port skew (62.4 ps at SS, leaf net ``clknet_leaf_41_clk``
routed from 101 to 151 um) did not recur. The cluster's routes differ on the
new engines, and the ECO's detour step routed two clock nets again alone
(gated nets of the output stage), which passed. Nothing in the ECO's method
changed to get there, so the cause found on Kit update 6 (the spine's M6
tracks) stands as a risk for later ECOs; ``runs/eco-6.rst`` has the probes.

Cost
----

Counts of changed cells and rerouted nets are sign-off's ``[frozen]``
figures for Kit update 7; for Kit update 6 they are the ECO flow's own
counts (``reports/eco_figures.txt``), which count a little differently.

====================================  ============================  ============================
Figure                                Kit update 6 (Base 5)         Kit update 7 (Base 6)
====================================  ============================  ============================
Engine setup SS, base to ECO          +70.9 to +45.3 ps             +79.8 to +55.4 ps
Engine hold FF, base to ECO           +5.1 to +5.2 ps               +3.6 to +3.4 ps
Engine placed cells, base to ECO      23,705 to 25,727              24,020 to 25,878
Engine cells added / removed          3,563 / 629                   2,921 / 1,063
Engine cells resized / moved          10,801 / 113                  10,447 / 6,446
Engine nets routed again              20,495                        17,809
Engine standard cells, workload       6.20 to 7.32 mW               6.17 to 7.32 mW
Cluster setup SS, base to ECO         +89.6 to +50.2 ps             +75.2 to +33.1 ps
Cluster hold FF, base to ECO          +0.7 to +5.5 ps               +6.1 to +6.1 ps
Cluster placed cells, base to ECO     24,717 to 25,804              24,905 to 25,435
Cluster cells added / removed         1,854 / 0                     530 / 0
Cluster cells resized / moved         3,827 / 951                   4,179 / 3,408
Cluster nets routed again             12,904                        13,103
Cluster standard cells, workload      8.37 to 8.72 mW               8.13 to 8.45 mW
Cluster clock check                   fail, port skew 62.4 ps       pass
IR drop, engine and cluster           0.55% and 2.28%               0.40% and 2.28%
====================================  ============================  ============================

Release 1.1's kit update (Kit update 5) took the engine from +79.0 to +45.4
ps and the cluster from +89.9 to +61.3 ps; its standard cells after the ECO
took 7.39 and 8.09 mW. The cluster's 8.45 mW is above that (open, with the
base's figure in ``runs/base-6.rst``).

The own checks that judge a netlist passed 9 of 9 on these databases: flat
timing +50.9 ps setup at SS and +3.8 ps hold at FF between registers, the
port groups met (inputs' setup +30.0 ps), idle 5.4%, SLVT 0.8% and 5.4%.
