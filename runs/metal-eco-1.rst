Metal ECO 1: the spec revision on the spares of the kit-updated levels
======================================================================

The revision (PAST_HEADER ahead of OUTSIDE_WINDOW in the engine, SLVERR for
a write to an RO register in the cluster) is taken on the kit update ECO's
routed databases of Base 5, on spare cells alone and below the held layers
(M5 and M6 in the engine, M6 and M7 in the cluster). The method is in the
plan's section Spare gates, and ``eco/metal/layout.mk`` runs it.

Engine
------

The patch search finds three changed register pins, the code bits 0 to 2 of
``u_context.decision``. Their new values are the old ones set and cleared by
one net of the revision each: bit 0 is the old bit or ``past``, bit 1 the old
bit or ``past`` where the old bit 0 is clear, bit 2 the old bit unless that
holds. ``past`` itself is not in the routed engine, whose synthesis merged it
into the other checks, so its cone of 12 revised gates is rebuilt from 24
nets that the engine carries: the four fields' spans (the full adders' sums),
the header room registers and the action RAMs' read data. Synthesized onto
the spare cells it takes about 40 gates.

Each try below was signed off with ``--only slack,parasitics,electrical,
frozen,equiv`` (``build/signoff/metal_quick``); setup is the worst at SS.

====  ======================================================  ==========  ===============================
Try   What changed                                            Setup, SS   Other failures
====  ======================================================  ==========  ===============================
1     first base (45 um groups, first mix); patch fitted      -836 ps     equivalence: 3 registers; slew
      the random draw, spares over six groups up to 135 um
2     same base; search on 8,192 values and a second draw     -432 ps     one tapped net in two pieces
3     Base 5 (25 um groups, new mix); synthesis timed by      -234 ps     four tapped nets in pieces
      arrivals, placement refined on wire
4     every base net with wires on M3 and above tapped        -331 ps     slew at spare inputs
5     rectification with the fewest old data nets first       -175 ps     one tapped net in pieces
6     synthesis with the spares' delay taken as 4 times the   -123 ps     six tapped nets in pieces
      library's
7     M6 alone held, so that only nets on M6 are tapped and   -143 ps     deck: one V0 rule on an M1
      the rest routed again whole; each tap checked in the                wire at a spare's pin
      open tools' extraction (full sign-off)
====  ======================================================  ==========  ===============================

Equivalence with the resynthesized revision, the frozen layers and cells,
and the electrical limits passed from try 3 on. Try 7 is the engine's
metal ECO of record (``runs/excerpts/engine-metal-signoff-1.txt``): 27
checks pass, among them equivalence with the resynthesized revision, rtl
against the patched copies, the patched bench with the new cases in
``errors``, ``tables`` and ``resets``, gate simulation, LVS, parasitics and
``[frozen]``; ``drc`` fails and ``slack`` is open.

========================================  ==========================================
Figure (try 7)                            Value
========================================  ==========================================
Spares used                               41 (INV 13, NAND2 9, NOR2 5, AOI21 8,
                                          OAI21 5, AO22 1), in groups 0, 7, 10, 13, 19
Cells added, removed, resized, moved      0, 0, 0, 0 (``[frozen]``)
Nets routed again                         250 (sign-off's count): 41 spare nets,
                                          27 base nets, 182 held nets released
                                          round violations; one tap, on an M6 net
Held layers                               M6 and V5, unchanged (``[frozen]`` layers)
Masks that change                         M1 to M5 and V1 to V4: the patch's own
                                          nets and the base nets it reads run there
Setup SS / hold FF                        -143.2 ps / +5.2 ps (kit update: +45.3 / +5.2)
Power at the workload                     87.50 mW, standard cells 7.33 mW (7.32)
IR drop                                   0.55% (0.55%)
========================================  ==========================================

The deck's failure is one V0.M1.AUX.3 at (104.08, 52.24), where the router
drew an M1 wire to a spare's pin in group 19. Routing from M2 instead, as
the cluster does, left shorts between the patch's nets at the pins of
neighbouring spares in all six tries. Two causes remain for setup:

* Setup. The change sits on the state loop's stage four, whose full adders
  (the spans) feed both the old checks and the patch. The patch's wires to
  those sums, 20 to 25 um to the nearest groups, slow the adders' outputs by
  up to 100 ps, and the patch adds two to four spare stages after the old
  code bits. The code bits had 170 to 185 ps of setup slack on the kit
  update, and the best try misses by 123 ps.
* Taps. A tap's wires are spliced into its net as paths from the join. The
  layout tool's DEF reader joins them, and the open tools' reader, which
  sign-off's extraction uses, leaves one to six tapped nets in two pieces.
  The flow now extracts the spliced DEF with the open tools and moves each
  tap that is not joined, up to six tries; in the last engine run every try
  left one or two nets apart.

The engine's metal ECO is therefore open. It needs denser spares round the
decode logic, or a spare of stronger drive beside the adders, and a join
that the open reader keeps.

Cluster
-------

The patch search finds one changed register pin, the D pin of
``u_axi.write_error_q``. Its new value is the old one or a net of the
revision, the write to an RO register, whose cone of four revised gates is
rebuilt from 11 nets that the cluster carries (the write's register code and
the decode around it). Synthesized onto spares it takes 12 gates, all in
group 9 beside the AXI logic. The cluster was closed once, on the patched
engine of try 7, with the engines' LEF unchanged (``same_lef`` compares the
patched engine's abstract with the kit update's) and M6 and M7 held; its
patch routes from M2.

Its sign-off (``runs/excerpts/cluster-metal-signoff-1.txt``, working tree at
5331b1c) passed 27 checks, among them equivalence with the resynthesized
revision, the patched bench with the new RO-write cases in ``registers``,
gate simulation, LVS, the deck and ``[frozen]`` with M6, M7, V5 and V6
unchanged. Three checks are not met, none of them by the cluster's patch:

* ``slack`` (open): the patched engine's Liberty gives each engine a
  minimum period over 943 ps, the engine's own miss. The cluster's own paths
  keep the kit update's figures.
* ``clocks``: the port skew of the kit update ECO's clock tree (62.4 ps at
  SS), which the metal ECO keeps unchanged (record Kit update 6).
* ``levels``: the engine's own sign-off run fails.

========================================  ==========================================
Figure                                    Value
========================================  ==========================================
Spares used                               12 (AOI21 3, INV 3, NAND2 1, NOR2 2,
                                          OAI21 3), all in group 9
Cells added, removed, resized, moved      0, 0, 0, 0 (``[frozen]``)
Nets routed again                         25 (sign-off's count): the spares' own
                                          nets, 7 base nets routed whole up to
                                          M5, and 4 taps on nets routed on M7,
                                          whose wires stay
Held layers                               M6, M7, V5 and V6, unchanged
                                          (``[frozen]`` layers)
Masks that change                         M2 to M5 and V1 to V4: the patch's nets
                                          and the base nets it reads run there
Setup SS / hold FF                        +50.2 ps / +5.5 ps (kit update: +50.2 /
                                          +5.5), the cluster's own paths
Power at the workload                     548.33 mW, standard cells 8.72 mW
                                          (kit update 548.30 and 8.72)
IR drop                                   2.28% (2.28%)
========================================  ==========================================

Cost beside the kit update
--------------------------

The kit update's counts are the ECO flow's own figures
(``reports/eco_figures.txt`` of Kit update 6's runs); the metal ECO's are
sign-off's ``[frozen]`` figures.

========================================  ===============================  ==============================
Figure                                    Kit update 6                     Metal ECO 1
========================================  ===============================  ==============================
Engine cells added / removed              3,563 / 629                      0 / 0 (41 spares used)
Engine cells resized / moved              10,801 (6,453 also moved) / 113  0 / 0
Engine nets routed again                  20,495                           250
Cluster cells added / removed             1,854 / 0                        0 / 0 (12 spares used)
Cluster cells resized / moved             3,827 (2,347 also moved) / 951   0 / 0
Cluster nets routed again                 12,904                           25
Masks that change                         every mask                       engine M1 to M5, V1 to V4;
                                                                           cluster M2 to M5, V1 to V4
========================================  ===============================  ==============================
