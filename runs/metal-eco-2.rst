Metal ECO 2: the spec revision on the spares of Kit update 7
============================================================

The revision (PAST_HEADER ahead of OUTSIDE_WINDOW in the engine, SLVERR for
a write to an RO register in the cluster) was taken again, with the method
of Metal ECO 1 unchanged, on Kit update 7's routed databases of Base 6.
Figures are from the working tree's ``make signoff SIGNOFF_ARGS=--record``
at 31d409d (``engine-metal-signoff-2.txt``, ``cluster-metal-signoff-2.txt``,
``metal-own-checks-1.txt``).

Engine
------

The patch search finds the same three changed register pins, the code bits
0 to 2 of ``u_context.decision``, and the same cone: 28 base nets in, 43
two-input ANDs, synthesized onto 40 spares. The placement puts 33 of them in
the two groups beside the decision register (15 in group 21, 18 in group 22)
and 7 in cover group 0; weighted wire fell from 4,626 um (Metal ECO 1, try
7) to 1,661 um.

Two tries ran on Base 6:

====  ===============================================  ==========  ======================================
Try   Routing                                          Setup, SS   Sign-off
====  ===============================================  ==========  ======================================
1     M1 to M5, as in Metal ECO 1                      +4.4 ps     engine PASS (29 checks; the deck ran
                                                                   on 66 of 330 windows); the cluster's
                                                                   deck found two V0.M1.AUX.3 markers
                                                                   inside engine NW at group 21
2     M2 to M5, as the cluster's patch and the base    +6.6 ps     engine PASS (29 checks)
====  ===============================================  ==========  ======================================

Try 1 was the working tree's whole ``make signoff`` at 31d409d
(``engine-metal-signoff-2.txt``, ``cluster-metal-signoff-2.txt``). The
engine's own deck drew 66 of its 330 windows and none held the patch; the
cluster's deck, which reads the engines' GDS, drew a window over engine NW's
group 21 and found an M1 wire at a spare's pin, the fault of Metal ECO 1's
try 7. On Base 5 the patch from M2 had left shorts between patch nets at the
pins of neighbouring spares; on Base 6 it routes clean, and no net of the
patch has an M1 wire (a one-off comparison of the two DEFs' M1 shapes, not
kept). Try 2 is the engine's metal ECO of record
(``engine-metal-signoff-3.txt``, working tree at b4b627f).

=======================================  ==========================================
Figure (try 2)                           Value
=======================================  ==========================================
Sign-off                                 SIGNOFF PASS, 29 checks
Spares used                              40 (INV 9, NAND2 9, NOR2 11, AOI21 8,
                                         OAI21 2, AO22 1), groups 21, 22 and 0
Cells added, removed, resized, moved     0, 0, 0, 0 (``[frozen]``)
Nets routed again                        74 (sign-off's count): the spares' own
                                         nets and 27 base nets routed whole up
                                         to M5; one tap, on ``_06106_``, an M6
                                         net that keeps its wires, joined on M4
                                         10 um from its spare
Held layers                              M6 and V5, unchanged (``[frozen]``)
Masks that change                        M2 to M5 and V1 to V4; no M1 wire is
                                         added (V1 lands on the cells' M1 pins)
Setup SS / hold FF                       +6.6 ps / +3.4 ps (Kit update 7: +55.4 /
                                         +3.4)
Power at the workload                    87.49 mW, standard cells 7.32 mW (7.32)
IR drop                                  0.40% (0.40%)
=======================================  ==========================================

The setup margin is thin: the patch adds its stages after the old code
bits, which had 110 to 185 ps at the kit update. The aim of holding M5 as
well as M6 is not met: the patch reads nets of the state loop's adders that
run on M5, and those are routed again whole (a tap on a held layer keeps
the net's wires; a net below it is routed again).

Cluster
-------

The cluster's patch is the one of Metal ECO 1: the D pin of
``u_axi.write_error_q`` becomes its old value or the write to an RO
register, rebuilt from 11 base nets as 15 two-input ANDs and synthesized
onto 10 spares (INV 3, NOR2 2, AOI21 2, OAI21 2, AO22 1), all in group 10
beside the AXI logic. One net routed on M7 is tapped and keeps its wires;
10 base nets are routed again whole, up to M5. The cluster is closed on the
patched engine's views and GDS, whose abstract equals the kit update's
(``same_lef``), with M6, M7, V5 and V6 held.

On try 1 (``cluster-metal-signoff-2.txt``) every check passed but the deck:
29 checks, with ``[frozen]`` showing no cell changed and the held layers
unchanged, clocks within the port skew limit, equivalence with the
resynthesized revision and the patched bench with the new RO-write cases.
The deck's two V0.M1.AUX.3 markers lie inside engine NW, at its patch (see
the engine's try 2). On the patched engine of try 2 the cluster was built
again, and a sign-off run of the checks that give the record's figures
(bench, size, placement, routing, power, slack, constrained, exceptions,
goals) passed and wrote its rows; its whole sign-off is part of the clean
``make signoff`` (release record).

=======================================  ==========================================
Figure (on try 2's engine)               Value
=======================================  ==========================================
Spares used                              10, group 10
Cells added, removed, resized, moved     0, 0, 0, 0 (``[frozen]``, try 1)
Nets routed again                        23 (sign-off's count, try 1)
Held layers                              M6, M7, V5 and V6 (``[frozen]``, try 1)
Masks that change                        M2 to M5 and V1 to V4
Setup SS / hold FF                       +33.1 ps / +7.9 ps (Kit update 7: +33.1
                                         / +6.1)
Power at the workload                    548.34 mW, standard cells 8.45 mW
                                         (8.45)
=======================================  ==========================================

The cluster's hold at FF rose from +6.1 to +7.9 ps with the patched
engine's timing views (the same cells, 74 nets routed again); the paths
behind the change were not traced.

Cost beside the kit update
--------------------------

Counts are sign-off's ``[frozen]`` figures (Kit update 7, ``runs/eco-7.rst``).

========================================  ===============================  ==============================
Figure                                    Kit update 7                     Metal ECO 2
========================================  ===============================  ==============================
Engine cells added / removed              2,921 / 1,063                    0 / 0 (40 spares used)
Engine cells resized / moved              10,447 / 6,446                   0 / 0
Engine nets routed again                  17,809                           74
Cluster cells added / removed             530 / 0                          0 / 0 (10 spares used)
Cluster cells resized / moved             4,179 / 3,408                    0 / 0
Cluster nets routed again                 13,103                           23 (try 1)
Masks that change                         every mask                       M2 to M5 and V1 to V4 at
                                                                           both levels
========================================  ===============================  ==============================
