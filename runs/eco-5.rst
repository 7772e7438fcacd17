Kit update 5: both levels' ECO on Base 4
========================================

The kit update ECO was taken again on the routed databases of Base 4, the
engine first and the cluster on the ECO'd engine's views and GDS, with the
settings of Kit update 4 (``eco/engine_settings.mk``,
``eco/cluster_settings.mk``). The engine's repairs in the ECO now take the
missed-only hold option, as its base flow does.

Two faults of the rules came out first. The start copies of the frozen
databases were made once and never again, so the first ECOs of this line
ran on release 1.0's databases (the cluster's log counted 5,557 xp cells at
its start, route 15's figure). The copies now follow the frozen DEF by
content. The engine's ECO sign-off then failed its frozen check on one slew
buffer that the ECO's legalization had moved: the ECO may move or resize
``_*``, ``hold*``, ``rebuffer*``, ``remap*`` and ``load_slew*`` cells, and the
engine's frozen exceptions named all but ``load_slew*`` (the cluster's all
but ``remap*``). Both lists now name the five kinds.

Engine
------

The engine held 10,868 xp cells, 9,154 swapped in place and 1,714 rebuilt
into 3,810 cells, and none is left. The flow read +58.9 ps of setup at the
start on the updated rules and +44.1 ps at the end, with +10.1 ps of hold.
Sign-off: SIGNOFF PASS, 29 checks (``runs/excerpts/engine-eco-signoff-5.txt``),
setup +45.4 ps at the slow corner and hold +5.6 ps at the fast one. Its
first run, before the frozen exceptions were mended, failed ``frozen`` alone
on ``load_slew4351``, moved by 0.3 um and mirrored.

Cluster
-------

Route 24 held 4,473 xp cells, where route 15 held 5,557; 4,023 were swapped
in place and 450 rebuilt into 957 cells, and none is left. Its rounds read,
on the flow's extraction at the slow corner (setup) and the fast one (hold):

=================================  ==========  =========
Step                               Setup (ps)  Hold (ps)
=================================  ==========  =========
start, updated rules               +74.3       +8.9
global route                       +43.9       +8.0
first route                        +53.8       +8.4
round 1 (109 nets rerouted)        +53.8       +8.4
round 2 (4 nets rerouted)          +53.8       +8.5
=================================  ==========  =========

On route 22, whose FIFO files landed up to 137 ps ahead of the spine's mean
at the slow corner, the same ECO ended at -1.1 ps on ``hdr_valid`` into a
FIFO file's write enable (Base 4).
Sign-off: SIGNOFF PASS, 30 checks (``runs/excerpts/cluster-eco-signoff-5.txt``),
setup +61.3 ps at the slow corner and hold +3.1 ps at the fast one, no xp
cell and no pin over the slew limit. A first run with ``remap*`` among the
cluster's frozen exceptions failed ``frozen`` alone, because the check wants
every listed exception matched and the cluster's ECO names its rebuilt cells
otherwise.

Own checks on the ECO'd levels: 9 passed, 0 failed
(``runs/excerpts/eco-own-checks-5.txt``). Scan shift passes through all 48
chains, no control output is unknown after reset, no xp or HB cell is left,
SLVT is 1.0% of the engine's cells and 5.3% of the cluster's, idle power is
4.9% of the workload's, and flat timing across both levels gives +55.9 ps of
setup at the slow corner and +5.6 ps of hold at the fast one between
registers, with every port group judged (inputs +3.1 ps of hold at the fast
corner).

Cost of the ECO
---------------

From the sign-off runs; cells leave out taps, fill and decap cells, and
power is sign-off's estimate at the workload, with the standard cells'
share (clock, sequential and combinational) apart from the macros'. Release
1.0's figures (Base 3 and Kit update 4) are in brackets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Figure
     - Engine base
     - Engine ECO
     - Cluster base
     - Cluster ECO
   * - Cells
     - 23,146 (24,843)
     - 25,077 (26,865)
     - 23,837 (37,545)
     - 24,387 (38,125)
   * - Cells the ECO adds
     - --
     - 1,931 (2,022)
     - --
     - 550 (580)
   * - Cell area (um2)
     - 3,582.8 (3,712.1)
     - 4,071.1 (4,213.5)
     - 4,272.3 (4,889.1)
     - 4,503.8 (5,216.5)
   * - Setup WNS at SS
     - +79.0 ps (+62.6)
     - +45.4 ps (+41.1)
     - +89.9 ps (+54.3)
     - +61.3 ps (+42.4)
   * - Setup the ECO costs
     - --
     - 33.6 ps (21.5)
     - --
     - 28.6 ps (11.9)
   * - Hold WNS at FF
     - +4.1 ps (+8.7)
     - +5.6 ps (+9.3)
     - +1.7 ps (+4.7)
     - +3.1 ps (+5.3)
   * - Power at the workload (mW)
     - 86.37 (86.42)
     - 87.56 (87.64)
     - 542.97 (543.21)
     - 548.20 (548.65)
   * - Standard cells at the workload (mW)
     - 6.29 (6.35)
     - 7.39 (7.48)
     - 7.75 (8.05)
     - 8.09 (8.52)
   * - Leakage (mW)
     - 1.705 (1.707)
     - 1.713 (1.715)
     - 3.169 (3.203)
     - 3.174 (3.208)
   * - SLVT share of cells
     - 0.8% (0.8%)
     - 1.0% (1.0%)
     - 5.4% (11.6%)
     - 5.3% (10.8%)
   * - IR drop
     - 0.40% (0.40%)
     - 0.40% (0.40%)
     - 2.25% (2.25%)
     - 2.28% (2.28%)

Both ECOs cost more setup than on release 1.0, from bases that start with
more. The engine's ECO takes 33.6 ps where it took 21.5; its base keeps
16.4 ps more and the ECO'd engine 4.3 ps more than release 1.0's. The
cluster's ECO takes 28.6 ps where it took 11.9; its base keeps 35.6 ps more
and the ECO'd cluster 18.9 ps more. Neither cost was traced path by path.
Hold after the ECO is +5.6 and +3.1 ps, against +9.3 and +5.3 on release
1.0, since both bases now carry fewer buffers in hand.
