Cluster ECO 3: the kit update on route 11
=========================================

The kit update was taken again on route 11, the base that keeps free sites
beside its cells (``cluster-route-4.rst``), with the ECO'd engine's views
(``make eco-cluster``, eight threads). Read with the updated rules, route 11
starts at +26.5 ps of setup at the slow corner and +5.3 ps of hold at the
fast corner. Its 4,943 xp cells were all replaced, 4,497 swapped in place and
446 rebuilt from 950 cells, and the legalization moved no cell more than
5.6 um (35.9 um on route 9). The first route of the 16,661 changed nets
closed with no violation, which no try on route 9 did.

What was left to find was the repair on the extracted wires. Every try below
starts from the same first route (+18.1 ps setup, -11.9 ps hold at the
fast corner), and each ran in a scratch folder; the last one is the
committed setting, run again in ``build/eco_cluster``.

=====  ==================================================  ============================================
Try    Rounds on the extracted wires                       Result
=====  ==================================================  ============================================
1      three, slew on the nets over 272 ps (15% under      round 1 clean at +35.8 ps and +5.2 ps; round 2
       the limit), as in the base flow                     (19 nets) left 958 router violations at the
                                                           pins of a reorder file column, and the
                                                           rip-up rounds took them to 12,708
2      as 1, each further router call with a seed of its   round 1 stalled at 55 to 75 violations
       own                                                 (stopped)
3      one round, as 1                                     clean, +35.8 ps and +5.2 ps, but 11 pins over
                                                           the 320 ps slew limit (worst 516 ps)
4      two rounds, the second on the nets over 304 ps      clean, but -33.7 ps setup and 2 pins over the
                                                           slew limit
5      as 4, the second on the nets over 288 ps            clean, -33.0 ps and 4 pins over the slew limit
6      three rounds, the later two on the nets over        clean, +34.9 ps and +5.4 ps, 2 pins over the
       304 ps, a round after one that left setup worse     slew limit (367 ps)
7      three rounds on the nets over 304 ps, a round       clean, +37.5 ps and +5.3 ps, no pin over the
       after one that left setup worse                     slew or load limits
=====  ==================================================  ============================================

Tries 3 to 6 share one fault. The first round on the 102 nets over 272 ps
put a BUFx24 west of the column pair of files 2 to 5, and its net to the
next buffer, 33 um away on the far side, was routed round the column in
210 um of wire, because the M6 tracks over the files were taken. The later
rounds' slew repair put buffers at the far end of that route, where they do
not help: the path from the dispatch register through it to
``u_engine_ne/hdr_data[139]`` ran at -33.7 ps. With the aim at 304 ps the
first round repairs 15 nets instead of 102, routes 226 nets again instead of
1,195, and does not make that net. The second round, on 2 nets, left -21.5 ps
on one path, and the third, on 2 nets again, mended it.

Try 2 also shows that the router's seed is no cure in the crowded channels:
after two calls with as many violations it rests and only counts, but a new
seed made round 1 stall where the same calls without one had closed it.

Figures
-------

=================================  ============  ============
Figure                             Route 11      ECO (try 7)
=================================  ============  ============
xp cells                           4,943         0
setup, slow corner (ps)            +26.5 (kit)   +37.5
setup TNS, slow corner (ps)        0.0           0.0
hold, fast corner (ps)             +5.3 (kit)    +5.3
router violations                  0             0
=================================  ============  ============

The ECO's own figures are read on its extraction with the updated rules, in
the flow mode. The route 11 column is the start of the ECO, the base read
with the updated kit.
