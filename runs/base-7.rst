Base 7: the revision and the fill mend in the RTL, a pin skew budget
====================================================================

Base 7 is the first layout of an RTL that carries the specification's
revision (PAST_HEADER ahead of OUTSIDE_WINDOW, SLVERR on writes to RO
registers), which Base 6 took only as a metal-only ECO, and the mend of the
table fill: an engine now takes a fill with its last row, so TBL_BUSY clears
only once all 256 rows are written in every engine, and a core reset during
the rows ends the fill with TBL_ABORTED set. The cluster's constraints also
time every crossing between ``clk`` and ``aclk`` with a pin skew budget of
20 ps either way (48 ps setup and 28 ps hold as inter-clock uncertainty, 43 ps
hold into ``aclk`` in the flow). Outlines, pins, macros, spare rules and the
other margins are Base 6's.

The fill's failure and its test
-------------------------------

With Base 6's table unit a fill of slice table 1 followed by a core reset 0, 20 and
100 cycles after STATUS showed TBL_BUSY clear left 238, 221 and 140 of the
256 rows old in every engine, with TBL_ABORTED clear (``fill_reset`` on the
old table unit, ``make check-bad-fill-reset``). The engine raised
``tbl_ready`` as the fill began, and its reset cleared the row count. With
the mend every row is new in every engine at each spacing, a reset during
the rows sets TBL_ABORTED, a fill under traffic ends 331 cycles after the
TBL_CMD write (bound 1,000), and an idle engine takes a fill 260 cycles after
``tbl_valid`` (``make check-fill-reset``, whose probe of the engines' ports
also confirms that each of the 4,096 probe headers went to the engine that
the dispatch rule gives).

First run
---------

The first build (``make cluster-views`` at eight threads, layout inputs as at
b6f8fc0) was signed off with ``make signoff SIGNOFF_ARGS=--record``. Sign-off
failed the bench's design check at both levels: the fill test then named the
engine of each header by probing the engines' ports, and the cluster's
netlist runs could not build. Every other check of the engine and of its
kit update passed (engine: setup +69.1 ps at SS, hold +3.0 ps at FF, static
IR drop 0.57% against 0.6%; cluster: setup +61.6 ps, hold +5.8 ps, port skew
23.9 ps). The run was stopped once the cluster's base run ended. The bench
now works from the cluster's ports alone (21c1ff1).

That build's engine held 2,446 hold buffers (Base 6: 1,587), 1,755 of them
between the ``hdr_`` input buffers and the port registers (892). The tree
builder had hung the ``hdr_`` and ``tbl_`` port gates behind leaf buffers of
their own, two levels below where Base 6 had them, and at the fast corner the
526 ``hdr_`` port registers arrived 17.6 ps after the registers' mean, where
Base 6's arrived 0.4 ps after it (flow extraction)::

    Base 6   all registers  mean 128.8 ps   u_input.port_beat  mean 129.2 ps
    run 1    all registers  mean 143.2 ps   u_input.port_beat  mean 160.8 ps

The port budgets count from the mean, so the hold repair padded the late
registers. The engine's clock tree stage now moves each port register gate to
the net of its driver chain that brings its registers nearest the mean at the
slow corner (605688e). Two trials of the engine alone, from the clock tree on:

=============================  ==============  ============  ================
Port gates on                  ``port_beat``   Hold padding  Cells without
                               at FF vs mean                 taps and spares
=============================  ==============  ============  ================
their own leaf buffers         +17.6 ps        2,446         24,151
the root gate's net            -36.6 ps        2,040         23,957
the leaf net above (kept)      -6.3 ps         1,910         23,590
=============================  ==============  ============  ================

On the root gate's net the ``hdr_`` registers came so early that the paths
out of them took the padding instead (1,286 buffers into ``u_input``
registers). The gates now stop at the first tree buffer's net. The hold
recovery after the global-route repair also counts only the buffers it took
out and stops after a pass that takes none (9f29b1d); the remover keeps a
hold buffer that drives a port, and the first run's log counted 98 where 80
were taken out. The result did not change.

First clean run
---------------

With the bench and both flow changes in, ``make signoff SIGNOFF_ARGS=--record``
ran from a fresh clone of 99bf303 with an empty build folder and ``HOME``
(07:54 to 09:12). The engine passed (``prs_engine``: SIGNOFF PASS, 28 checks,
setup +65.3 ps, hold +3.0 ps), once its route read the macro inputs' hold on
the routes' own extraction (99bf303): on the global-route estimate slice
table 0's ``addr_in[2]`` had stood 16 ps or more inside its hold, and a
sign-off run of the build before missed it by 1.0 ps. The rest failed:

* ``prs_engine_eco``: ``[frozen]`` placement, on one load buffer
  (``load_slew4354``) that the kit update's slew repair took out, a kind the
  configuration no longer listed. Listed again (b55edb8), the part passed on
  the same databases (SIGNOFF PASS, 29 checks).
* ``prs_cluster``: hold at SS, -0.2 ps from ``hdr_data[22]`` into FIFO slice
  0's write data (2 of 14,742 ends), which the flow's routed repair had read
  at +5.3 ps, inside its 5 ps margin only by the flow's extraction.
* ``prs_cluster_eco``: setup at SS, -7.0 ps from ``hdr_sop`` into FIFO slice
  6's write enable (+34.5 ps at base). The kit update slowed the spine's tree
  by 16 ps and the enable's logic by 29 ps, while the file's write clock,
  mostly delay buffers, moved 3.6 ps. Power, IR drop and the levels check
  could not run, because the engine ECO's rerun emptied its report folder
  while the cluster's run read it. The own checks on the ECO'd netlists failed
  flat timing on the same path (ports_in setup -7.2 ps at SS).

The FIFO write clocks now aim 45 ps ahead of the spine's mean at the fast
corner instead of 60, and the repair on the detailed routes keeps 10 ps of
hold in hand instead of 5 (9800dc4).

Second try and the run of record
--------------------------------

A clean run at 9800dc4 showed the FIFO aim alone changed nothing: the
files' delay buffers are set by the limit of 80 ps ahead at the slow corner,
which binds before the fast corner's aim, so the files kept their 10 and 11
delay buffers and the same arrivals. The base then met hold (+3.4 ps at SS)
and setup (+29.1 ps at SS, ``hdr_sop`` into ``u_fifo.hdr_ready``), and the
kit update still missed setup by 6.0 ps on FIFO slice 6's write enable. That
run was stopped in the cluster's sign-off. With the slow-corner limit at
60 ps (a06bbc5) slice 6's write clock came 25.5 ps later at SS (463.8
against 438.3 ps, 11 delay buffers instead of 10).

The run of record is ``make signoff SIGNOFF_ARGS=--record`` at a06bbc5 in a
fresh clone with an empty ``HOME``, whose build folder held the engine's
builds from the clean run at 9800dc4 (the engine's inputs are the same, and
its sign-off ran again) and that run's cluster, which the flow built again
from the clock tree on. Excerpts: ``engine-signoff-10.txt``,
``cluster-signoff-8.txt``, ``own-checks-base7.txt``.

Results
-------

====================================  =================  =================  =========================
Figure                                Engine             Cluster            Bar
====================================  =================  =================  =========================
Sign-off                              PASS, 28 checks    PASS, 29 checks    SIGNOFF PASS
Setup at SS                           +65.3 ps           +31.2 ps           at least +30 ps at base
Hold at FF                            +3.0 ps            +5.4 ps            at least 0
Hold padding                          1,923              2,703              plan: 1,680 and 2,760
Slew and timing buffers               2,063              5,528              plan: 2,290 and 7,000
Placed cells without taps and spares  23,603             24,174             plan: 24,000 and 30,000
Placed cells with spares              24,043             24,548             --
Spares (groups)                       440 (20)           374 (17)           at most 3%
Standard cells at the workload        6.07 mW            8.21 mW            release 1.1: 6.29, 7.75
Static IR drop                        0.57%              2.23%              0.6% and 2.4%
Port skew at SS                       22.5 ps            34.8 ps            47.2 ps
SLVT share                            0.7%               11.8%              at most 35%
====================================  =================  =================  =========================

The cluster's worst hold over all corners is +1.6 ps at TT. Its worst setup
at SS runs from engine se's outputs into a reorder entry's clock gate
(+31.2 ps). The crossings take ``aclk`` 33.6 ps late
and 65.6 ps early at the fast corner on the sign-off parasitics (``make
cluster-crossings``, ``runs/excerpts/crossings-8.txt``). The own checks passed
13 of 13: flat timing +34.0 ps setup at SS and +6.7 ps hold at FF between
registers, the port groups met, idle 6.3% (engines 0.7%).

Open and not checked
--------------------

* The engine's hold padding (1,923) is above the plan's 1,680: 1,376 of its
  buffers still sit between the ``hdr_`` input buffers and the port
  registers, though those registers now arrive 6.3 ps ahead of the mean at
  the fast corner and hold by +15 ps or more there; the padding went in at
  the clock tree stage on placement estimates and was not traced further.
* The engine's static IR drop rose from Base 6's 0.40% to 0.57% against its
  0.6%, at a macro clock buffer (``macro_clock_9``, VSS, 3.99 mV); not traced.
* The cluster's standard cells take 8.21 mW at the workload, above release
  1.1's 7.75 mW.
* Cells in all: 120,720 against about 108,000 (pending ``size_estimate``).
* ``signoff run --release`` and ``make handoff`` were not run on this state.
