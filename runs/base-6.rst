Base 6: two spare groups beside the engine's decision register
==============================================================

Base 6 is Base 5 with two more spare groups in the engine, beside the
decision register ``u_context.decision`` (``PRS_SPARE_ANCHORS``, plan
section Spare gates). Nothing else changed: the same frozen RTL, outlines,
pins, macros, constraints, margins, cover groups and mix. The cluster was
built again on the new engine's views, with its own spares placed as before.

Why
---

On Base 5 the revision's engine patch (the error order) missed setup at SS
by 143 ps (Metal ECO 1): its 40 spares sat in cover groups 20 to 30 um from
the decision register and the state loop's adder sums, and their wires
slowed those sums and added two stages after the old code bits. A trial
engine build with two groups at the register's mean place (a clone of the
working tree, engine only, through the kit update and the metal ECO, with
``--only slack,parasitics,electrical,frozen,equiv``) met setup at SS by
4.4 ps with the same patch, which then used 33 spares of the two new groups.
The groups were placed knowing the revision; the record says so, and the
plan states the rule that placed them.

All figures below are from one ``make signoff SIGNOFF_ARGS=--record`` in the
working tree at 31d409d (started 21:12); excerpts in ``runs/excerpts/``
(``engine-signoff-9.txt``, ``cluster-signoff-7.txt``,
``own-checks-base6.txt``). Cell counts are from ``make cell-breakdown`` on
the same databases.

Spares
------

=======  ======  ======  =====  =====  =====================================
Level    Radius  Groups  Cells  Share  Cells without taps and spares
=======  ======  ======  =====  =====  =====================================
Engine   25 um   23      506    2.1%   23,514
Cluster  45 um   19      418    1.7%   24,487
=======  ======  ======  =====  =====  =====================================

The engine's cover still needs 21 groups; the two at the register come on
top (group 21 at 108.3, 74.7 um and group 22 one group height above it).
The cluster's cover needed 19 groups this time (20 on Base 5): its cells
were placed again around the new engines.

Results
-------

====================================  =================  =================  =========================
Figure                                Engine             Cluster            Bar
====================================  =================  =================  =========================
Sign-off                              PASS, 28 checks    PASS, 29 checks    SIGNOFF PASS
Setup at SS                           +79.8 ps           +75.2 ps           at least +30 ps
Hold at FF                            +3.6 ps            +6.1 ps            at least 0
Hold padding                          1,587              2,438              1,680 and 2,760
Slew and timing buffers               2,099              6,195              2,290 and 7,000
Placed cells without taps and spares  23,514             24,487             24,000 and 30,000
Placed cells with spares              24,020             24,905             --
Standard cells at the workload        6.17 mW            8.13 mW            release 1.1: 6.29, 7.75
Static IR drop                        0.40%              2.25%              0.6% and 2.4%
SLVT share                            0.4%               5.8%               at most 35%
====================================  =================  =================  =========================

Both runs counted the record check as not applicable, since they wrote the
rows (``--record``). The project's own checks passed 13 of 13: flat timing
+89.8 ps setup at SS and +3.6 ps hold at FF between registers, every port
group met, idle power 6.3% of the workload (engines 0.7%), scan shift through
all 48 chains, outlines as before.

The engine's hold at FF is 1.5 ps lower than Base 5's (+5.1), and flat
timing's hold between registers is +3.6 ps. Cells in all: 4 x 24,020 +
24,905 = 120,985 (Base 5: 119,537), above the specification's estimate of
about 108,000 (pending ``size_estimate``).

The cluster's standard cells take 8.13 mW at the workload against release
1.1's 7.75 mW (Base 5: 8.37); this is open. The spares leak a few uW and
never switch; the rest is with the hold and slew buffers that Base 5 added
(2,438 and 6,195 against release 1.1's 2,297 and 5,845).
