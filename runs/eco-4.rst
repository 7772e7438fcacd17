Kit update 4: both levels' ECO on Base 3
========================================

The kit update ECO was taken again on the routed databases of Base 3, the
engine first and the cluster on the ECO'd engine's views and GDS. The
settings are those of Cluster ECO 3, now in one file per level
(``eco/engine_settings.mk``, ``eco/cluster_settings.mk``).

Engine
------

The engine's ECO ran as before and its script's changes since (one
put-back list, the detour step that only the cluster takes) leave its DEF
byte for byte the same: a second build in another folder gave the same
file. It held 11,075 xp cells, 9,361 swapped in place and 1,714 rebuilt
into 3,810 cells, and none is left. The flow read +61.5 ps of setup at the
start on the updated rules, +46.3 ps at the end. Sign-off: SIGNOFF PASS,
29 checks (``runs/excerpts/engine-eco-signoff-4.txt``).

Cluster
-------

On route 15 the ECO replaced all 5,557 xp cells, 5,119 in place and 438
rebuilt from 926 cells, and its first route closed clean. Its rounds read,
on the extracted wires at the slow corner:

=================================  ==========  =========
Step                               Setup (ps)  Hold (ps)
=================================  ==========  =========
start, updated rules               +14.2       +6.7
first route                        +22.6       -9.5
round 1 (23 nets over slew)        +21.1       +5.7
round 2                            +17.7       +5.7
round 3                            -3.5        +5.7
detours routed again               +19.7       +5.7
=================================  ==========  =========

In the first try the ECO ended after round 3 at -3.5 ps. The worst path ran
from ``u_reorder.ready_q[3]`` through a chain of slew buffers into a reorder
file's write data, and one of its nets, from a BUFx24 put in by round 3,
took 220 ps of wire delay::

     1   50.2   19.5   37.0 1002.1 v load_slew130962/Y (BUFx24_ASAP7_75t_SL)
     1    0.8   26.0  220.4 1222.5 v load_slew130969/Y (BUFx2_ASAP7_75t_L)

Round 3's reroute had taken that net 242 um for 44 um between its pins, round
the register file columns, as on the base's route 14. Four nets ran over
five times their pins' span. The ECO now routes such nets again alone after
its rounds (``ECO_DETOUR_RATIO``, cluster only), and the second try ends at
+19.7 ps with no net over 304 ps of slew. Sign-off: SIGNOFF PASS, 30 checks
(``runs/excerpts/cluster-eco-signoff-4.txt``).

Cost of the ECO
---------------

From the sign-off runs; cells leave out taps, fill and decap cells, and
power is sign-off's estimate at the workload.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Figure
     - Engine base
     - Engine ECO
     - Cluster base
     - Cluster ECO
   * - Cells
     - 24,843
     - 26,865
     - 37,545
     - 38,125
   * - Cell area (um2)
     - 3,712.1
     - 4,213.5
     - 4,889.1
     - 5,216.5
   * - Setup WNS, TNS at SS
     - +62.6 ps, 0
     - +41.1 ps, 0
     - +54.3 ps, 0
     - +42.4 ps, 0
   * - Hold WNS, TNS at FF
     - +8.7 ps, 0
     - +9.3 ps, 0
     - +4.7 ps, 0
     - +5.3 ps, 0
   * - Power at the workload (mW)
     - 86.42
     - 87.64
     - 543.21
     - 548.65
   * - SLVT share of cells
     - 0.8%
     - 1.0%
     - 11.6%
     - 10.8%
   * - IR drop
     - 0.40%
     - 0.40%
     - 2.25%
     - 2.28%

Against route 11 and its ECO
----------------------------

=================================  ==========  ==========  ==========  ==========
Figure                             Engine ECO  Engine ECO  Cluster     Cluster
                                   before      now         ECO before  ECO now
=================================  ==========  ==========  ==========  ==========
setup, slow corner (ps)            +59.3       +41.1       +56.2       +42.4
hold, fast corner (ps)             +10.3       +9.3        +5.2        +5.3
cells                              26,201      26,865      35,509      38,125
power at the workload (mW)         86.78       87.64       544.29      548.65
IR drop                            0.44%       0.40%       2.15%       2.28%
=================================  ==========  ==========  ==========  ==========

The ECO'd engine keeps 18.2 ps less setup than before. Its base has 12.2 ps
less (Base 3), and the ECO now costs 21.5 ps where it cost 15.5. Its worst
paths run from the action tables' read data into the context's decision
registers (+41.1 ps into ``u_context.decision[108]``). The earlier ECO's
record names the worst path of its first route only, so the shift was not
traced further.

The ECO'd cluster keeps 13.8 ps less setup. Its base has 3.2 ps less, and
the ECO costs 11.9 ps, against 1.3 ps on route 11. Its worst paths are the
reorder files' read enable from the read pointer (+42.4 ps) and the write
data behind the slew buffer chains, the paths that the rounds and the
detour step worked on. The cluster has 2,616 more cells, nearly all from the
base's hold buffers (Base 3), and 614 more xp cells to replace, 5,557
against 4,943. More of them had room to grow in place (84.7%, against
82.3%).

Own checks on the ECO'd levels
------------------------------

``make own-checks-eco`` on the ECO'd databases and their sign-off runs: 9
passed, 0 failed (``runs/excerpts/eco-own-checks-4.txt``). Scan shift passes
through all 48 chains, no control output is unknown after reset, no xp or HB
cell is left, SLVT is 1.0% of the engine's cells and 10.8% of the cluster's,
idle power is 4.6% of the workload's, and flat timing across the ECO'd
levels gives +42.4 ps of setup at the slow corner and +4.5 ps of hold at the
fast one between registers.
