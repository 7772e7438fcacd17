Cluster ECO 1: the kit update on the frozen routed cluster
==========================================================

The kit update was taken on a copy of the cluster's frozen route 8 (commit
2c4cc00, ``runs/cluster-route-2.rst``), with the ECO'd engine of
``runs/engine-eco-1.rst`` in place of the base's, by
``make eco-cluster THREADS=4 ECO_THREADS=4`` (``eco/cluster.rst``). The last
run took 22 minutes, 17 of them in detailed routing. It was signed off with
``signoff/prs_cluster_eco.toml`` on four jobs. Every figure here is at four
threads.

The engine ECO's record
-----------------------

The cluster's ``levels`` check needs the engine ECO's own run to pass on the
same GDS. Its whole run with ``--record`` took 26 minutes::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prs_engine_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Its figures are those of ``runs/engine-eco-1.rst`` (setup +59.3 ps at SS,
hold +10.3 ps at FF, 4,161.6 um2), and their rows are committed. With the
changes below to ``kit_eco.tcl`` and ``eco.mk``, the engine's ECO was built
again in a scratch folder and gave the same DEF, byte for byte.

Cells
-----

Route 8 holds 4,156 xp cells, all of them synthesis gates (``_N_``) but five
``rebuffer`` inverters. 3,701 were swapped in place and 455 rebuilt into
1,029 cells, and none is left. The most common were AOI22xp5 (909),
AOI22xp33 (708), OAI22xp33 (530) and INVxp33 and xp67 (727).

Tries
-----

=====  ===============================================  =========  =========  ==========  =========
Try    Change                                           GR setup   Routed     Final       Final
                                                        (ps)       setup      setup       hold
=====  ===============================================  =========  =========  ==========  =========
1      the engine's sequence                            --         --         --          --
2      slew and load on the nets over 240 ps alone      -21.8      -58.0      --          --
3      hold in the first round only where it misses     -24.4      -102.6     --          --
4      Vt swaps keep wires, violation nets rerouted     -24.4      -102.6     -88.3       +6.6
5      no slew repair in the first round, logic free    -19.9      -15.2      --          --
6      as 5, rounds end when setup falls                -19.9      -15.2      -20.1       +9.2
=====  ===============================================  =========  =========  ==========  =========

Setup is at the slow corner and hold at the fast one, in the flow mode, on
wires extracted with the updated rules. The copy of route 8 read that way,
with the ECO'd engine's views, starts at -10.9 ps of setup and +5.8 ps of
hold (-3.1 and +9.1 in the base flow with the kit's rules).

* Try 1 repaired slew and load on every net, as the engine does. On the
  cluster that buffered every net into or over an engine (43,422 buffers,
  21,090 cells resized), setup fell to -2.6 ns and global routing stopped
  on congestion. The repair now takes the nets over the aim or over their
  load limit alone, as the base flow's repair on the global routes does.
* In try 2 the first round's hold repair padded 572 endpoints that met hold
  narrowly (812 hold buffers), most on the reorder buffer's write data, and
  setup there fell to -58 ps once routed. The route of the second round
  stopped at 2,537 violations because their count no longer fell, and
  extraction refused the layout. Hold is now repaired in the first round only
  where it misses.
* Try 3 called the router again on the same wires and stayed at 2,049
  violations, and the ECO stopped. In try 4 the nets named at the violations
  lose their wires and are routed again, which closed every route, and Vt
  swaps keep their wires (12,491 nets routed again instead of 15,209). Its
  first route gave -102.6 ps: the worst path ran from
  ``u_reorder.ready_q[0]`` through seven new slew buffers and a net with
  169 ps of wire into the files' write data. The rounds on the extracted
  wires went to -32.9, -44.4 and -88.3 ps. With every unchanged cell locked,
  941 swapped cells had been legalized over 12 rows away, up to 17.4 um, so
  their nets grew long and slow, and the slew buffers that the first round put
  in on the global routes' estimates added more long routes.
* Try 5 repaired no slew in the first round and let the unchanged logic
  shift when the swapped cells were legalized: 166 cells moved over 12 rows,
  at most 9.0 um, and the first route gave -15.2 ps. It was stopped by
  mistake during its first round on the extracted wires.
* Try 6 repeated it. Its first round on the extracted wires mended hold
  (-5.8 to +9.2 ps) and slew (74 nets, 170 buffers, 240 hold buffers), but
  setup repair by sizing alone found nothing to gain, and setup fell to
  -20.1 ps on another path. Since the second round of try 4 had made setup
  worse again, no round follows one that lowers setup.

Try 6 is the result. The ECO script's own counts: 1,791 cells added, 5,960
resized (3,935 of them moved), 3,499 moved, 17,881 nets routed again, no xp
cell and no one-site gap left.

Sign-off
--------

A subset run (``--only frozen,slack,electrical``) took 8 minutes::

    PASS  frozen       7 of 7 items passed, 110 s
            note: placement: frozen.except allows 7434 changes
    FAIL  electrical   11 of 13 items passed, 203 s
            fail slew/func/SS: 3 pins over; worst _21529_/A 0.3346 ns (at most 0.32), _22863_/A 0.3337 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 203 s
            fail setup/func/SS: -0.0234 ns (at least 0), phv_ready to u_output.output_status_q[3]$_DFFE_PP_/D; 5 of 12631 endpoints miss, by 0.04709 ns in all

The ``[frozen]`` table found no change to ports, pins, pin order, outline or
clock trees, and no held cell moved. It counted 984 cells added, none
removed, 5,960 resized, 7,434 moved and 21,655 nets rerouted.

The whole run on four jobs started at 10:51. After an hour it had reported
every check but ``drc``, ``levels``, ``goals``, ``faults`` and ``record``, and
its DRC had been through 206 of its 354 windows, so this record has no
verdict line and no DRC result. Of the checks reported, all passed but two,
among them equivalence with the base's synthesized netlist, the RTL check,
LVS, routing, the drop at the bumps, the gate-level bench, the mutants and
the frozen table. ``levels`` passed in a separate subset run
(``--only levels,macros``) on try 4, with the engine ECO's passing run on the
same GDS. The two failures are those of the subset::

    FAIL  electrical   11 of 13 items passed, 552 s
    FAIL  slack        35 of 36 items passed, 554 s

=================================  ============  ============
Figure                             Base          ECO
=================================  ============  ============
setup, func, SS (ps)               +9.2          -23.4
hold, func, FF (ps)                +9.6          +8.5
slew misses over 320 ps, SS        0             3
xp cells                           4,156         0
one-site gaps                      0             0
=================================  ============  ============

The four worst of the five setup misses start at ``phv_ready`` (425 ps
outside) and end at the output stage's status registers and a file of the
reorder buffer, the input that was already the worst in the base. The three
slew misses are on inputs of synthesis gates. Neither was mended:
the last round's setup repair, which may only size and swap cells, found
nothing to gain, and a further round made things worse in try 4.

The ``record`` check has no row for ``prs_cluster_eco``, and none was written,
because the run does not pass.

Flat timing
-----------

``make check-flat-timing`` ran on the netlists and SPEFs of the two ECO
sign-off runs (``build/signoff/prs_engine_eco`` and
``build/signoff/prs_cluster_eco``), with
``OWN_CHECKS=build/eco_cluster/own_checks``, in 27 s::

    PASS flat_timing func slow: setup clk 19.4 ps, setup aclk 242.5 ps, setup ports_in 13.6 ps, setup ports_out 107.4 ps, hold clk 18.2 ps, hold aclk 33.8 ps, hold ports_in 18.6 ps, hold ports_out 111.1 ps
    PASS flat_timing func fast: setup clk 323.9 ps, setup aclk 525.8 ps, setup ports_in 186.3 ps, setup ports_out 266.1 ps, hold clk 8.5 ps, hold aclk 12.1 ps, hold ports_in -2.5 ps, hold ports_out 69.0 ps
    PASS flat_timing shift slow: ... hold clk 18.2 ps, hold aclk 33.8 ps, hold ports_in 18.6 ps, ...
    PASS flat_timing shift fast: ... hold clk 8.5 ps, hold aclk 12.1 ps, hold ports_in -2.5 ps, ...

Across both ECO'd levels the paths between registers and macros meet setup
and hold in both modes at both corners. Against the base levels, setup in
``clk`` fell from 40.1 to 19.4 ps and hold at the fast corner from 8.9 to
8.5 ps. The input ports read +13.6 ps of setup here, counted from the flat
mean clock arrival, while the cluster's own sign-off, counted from the
cluster's registers, misses by 23.4 ps on ``phv_ready``.

Checks that must fail
---------------------

``make eco-cluster-checks-fail`` runs the cluster's ECO with
``tests/cases/remap_keeps_xp.txt``, which keeps NAND2xp33, and the ECO
stops::

    [ERROR FLW-0937] ECO: 146 xp cells are left after the swap and remap

The stop on routing violations left after the retries was seen in try 3,
under its earlier number::

    [ERROR FLW-0941] ECO: 2049 routing violations left after the repair route

Open
----

* The cluster's ECO misses setup at SS by 23.4 ps on ``phv_ready`` (five
  endpoints) and the slew limit on three pins. It is not signed off. Setup
  repair that may buffer those few paths, or a budget for ``phv_ready``
  that leaves the 12 ps the base had, were not tried.
* The whole run ended after this record was first written: DRC (354
  windows, 76 minutes on four jobs) and ``levels`` passed, and the verdict
  lists the two misses and the missing ``record`` row, which was not written
  because the run does not pass::

      SIGNOFF FAIL prs_cluster_eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, faults

  It ran before the two misses stood in ``signoff/pending``, so it reads
  FAIL where a run now would read OPEN with ``record`` still failing.
* Flat timing passes on paths between registers, but hold at the input ports
  reads -2.5 ps at FF counted from the flat mean.
* Paths into the register files are timed on their typical-only view, so
  their slacks are estimates, as in the base.
* Each try's figures are the flow's, on the updated rules in the flow mode;
  only try 6 was signed off. A scan shift through the chains was not
  simulated.
