Base 3: both levels closed again on the fixed engine
====================================================

The engine's PHV banks now read a waiting PHV's first quarter again at every
edge while a PHV is offered (review C4, ``runs/macro-models-1.rst``). Both
levels were built again from that RTL with the same outline, pins,
floorplan and ``WINDOW_BYTES`` of 48, and signed off in the working tree
with ``--record``.

Engine
------

The first build stopped at the clock tree stage::

    [ERROR FLW-0919] Scan: the chains hold 5893 flops, not the 6042 scan flops of the design

Placement repair had buffered the reset register's ``QN``, which also feeds
the next scan input of chain 3, with two CKINVDC clock inverters. The chain
tracer of the scan reordering passed only BUF and INV cells, so it stopped
there. It now passes clock inverters and hold buffers too (56db18f). The
next build went through to the views, and a build after the comment change
of 0e1bcd4 gave the same netlist and DEF byte for byte.

=================================  ===============  ===============
Figure                             Base 2           Base 3
=================================  ===============  ===============
setup, slow corner (ps)            +74.8            +62.6
hold, fast corner (ps)             +8.9             +8.7
synthesized cells                  17,717           17,739
placed cells, without taps         24,012           24,843
cell area (um2)                    3,639.3          3,712.1
power at the workload (mW, est.)   85.66            86.42
IR drop (est.)                     0.43%            0.40%
clock skew, clock slew TT          38 ps, 44.7 ps   30.0 ps, 44.5 ps
=================================  ===============  ===============

The fix adds 22 cells to the synthesized netlist. The remaining 809 placed
cells come from the layout's repairs on a placement that differs from the
first one, 2,763 hold buffers among them against 2,469 there. Setup is
12.2 ps lower, and its worst paths are now the ``hdr_data`` input ports into
their port registers (+62.6 ps for ``hdr_data[362]``), which use 300 ps of
the 943 ps period inside the engine. The first base's record does not name
its worst path, so the shift was not traced further. The ``phv_ready`` path
into the engine keeps +99.0 ps, worst at the slot free flags. Sign-off:
SIGNOFF PASS, 28 checks (``runs/excerpts/engine-signoff-5.txt``). The run was
made again after the comment change of 0e1bcd4 and the new bench runs, with
the same verdict and figures (``runs/excerpts/engine-signoff-6.txt``).

Cluster
-------

The cluster was built on the new engine's views from the tree of route 11,
whose clock tree, padding and repairs stay as they were. Four tries were
needed, each judged on its route and extraction.

=========  ============================================  =====================================
Route      Change                                        Outcome
=========  ============================================  =====================================
12         none (repair on the routes within 15% of      830 router violations between the
           the 320 ps slew limit, three rounds)          reorder files and the output stage;
                                                         extraction stops on 502 shorts
13         repair within 5% of the limit                 routes clean; sign-off fails one
                                                         pin at 320.4 ps, setup +54.2 ps,
                                                         hold +4.7 ps
14         a fourth round, and a measure after it        sign-off's electrical check: one
                                                         pin at 334.2 ps
15         a net still over the aim after the last       routes clean; sign-off passes every
           round is routed again alone                   check but ``levels`` (below)
=========  ============================================  =====================================

On route 12 the first repair round took 93 nets over 272 ps, and the
incremental global route of its 659 changed nets left an overflow of 785
tracks, which the router then spread round the congestion. The detailed
route ended at 830 violations, and one further router call on the saved
database left 610 (most over ``u_reorder.g_slice[9]``). With the aim at 5%
of the limit, as the kit update ECO has it, the first round takes 39 nets
and every round routes clean.

On routes 13 and 14 the last round's one net was the input of a slew buffer
that the round itself had put in. On route 14 the net ran 208.7 um between
a BUFx12f at x = 171 um and a BUFx2 at x = 194 um, 23 um apart on either
side of the register file columns at x = 175 to 192 um. Routed again alone
on the saved database, it took 34.8 um. Route 15 therefore routes the nets
still over the aim after the last round again alone, with no new cell.

Route 15 against route 11, both from sign-off except where named:

=================================  ===============  ===============
Figure                             Route 11         Route 15
=================================  ===============  ===============
setup, slow corner (ps)            +57.5            +54.3
hold, fast corner (ps)             +5.3             +4.7
placed cells, without taps         34,927           37,545
hold buffers (cell breakdown)      7,640            10,462
slew and timing buffers            11,621           11,414
cell area (um2)                    4,697            4,889.1
power at the workload (mW, est.)   539.26           543.21
IR drop (est.)                     2.23%            2.25%
clock skew, clock slew TT          35.8 ps, 49.7    38.9 ps, 47.8
SLVT share (own check)             18.3%            11.6%
xp cells with room in place        4,067 of 4,943   4,709 of 5,557
=================================  ===============  ===============

The whole sign-off run (``make signoff-cluster SIGNOFF_ARGS=--record``)
passed 28 checks and failed ``levels`` alone, because the engine's own run
had been made before the comment change of 0e1bcd4 in its RTL. It wrote the
cluster's rows of ``runs/signoff.csv`` (``runs/excerpts/cluster-signoff-4.txt``).
After the engine's second run, ``signoff run --only levels`` passed
(``runs/excerpts/cluster-levels-4.txt``).

``make own-checks`` on both final databases and these runs: 13 passed, 0
failed (``runs/excerpts/own-checks-base3.txt``). Scan shift passes through
the engine's 8 chains and the cluster's 40, no control output is unknown
after reset, the SLVT share is 0.8% in the engine and 11.6% in the cluster,
idle power is 5.4% of the workload's, and flat timing across both levels
gives +54.4 ps of setup at the slow corner and +4.7 ps of hold at the fast
one between registers.

Clock tree and hold padding
---------------------------

The cluster's tree came out shorter on the new placement. Without the
constraints' derates, the spine's registers arrive at 452.4 ps on average at
the slow corner (467.6 ps on route 11) and the engines' clock pins at
169.3 ps (about 190 ps). The clock tree step aims the FIFO files' write
clocks at the fast corner from the spine's mean, and the aim moved from
217.2 ps to 205.5 ps. No tree net near the FIFO files arrives that early, so
the write clocks land 15 to 31 ps after the aim, where on route 11 they
came 4 ps after it. The ``hdr_`` inputs reach the FIFO files' write data
through their input buffers, and hold repair padded those paths with 920
more buffers. The groups that grew most are:

=====  =====  ==========================================================
Rt 11  Rt 15  Group (``make cluster-hold-buffers``)
=====  =====  ==========================================================
2,390  3,310  input buffer -> FIFO file write data
757    1,563  slew buffer -> gate
353    1,366  gate -> slew buffer
173    539    gate -> gate
1,021  896    gate -> table copy register
1,023  828    gate -> reorder file write data
1,001  973    output stage register -> output stage register (scan)
=====  =====  ==========================================================

The growth between slew buffers and gates (1,819 buffers) was not traced to
its registers, so its cause is not known. The cluster's cell area rose by
192 um2 and its power at the workload by 3.95 mW, and sign-off's hold still
passes at +4.7 ps.
