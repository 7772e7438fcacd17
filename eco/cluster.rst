Kit update ECO of the cluster
=============================

The cluster takes the kit update the way the engine does (``README.rst``),
on a copy of its frozen routed database, now route 15 on the fixed engine
(record Base 3); earlier ECOs were taken on route 8 of commit 2c4cc00, route
9 of fc32971 and route 11 of 896e5bb. The four
engines become the ECO'd engine: its abstract is the base's, so the macros keep
their sites, and the ECO reads the engine ECO's Liberty views and GDS from
``build/eco_engine`` as they stand. The cluster's RTL, flow and synthesized
netlist stay as they are, and ``make cluster-gds`` still rebuilds the base.

Running it
----------

=========================  ====================================================
Target                     What it does
=========================  ====================================================
``eco-cluster-kit``        writes and checks the kit update in
                           ``build/eco_cluster/kit``
``eco-cluster``            copies the frozen database, DEF and synthesized
                           netlist into ``build/eco_cluster/start`` once, and
                           writes the ECO'd database, DEF, netlist, SDC and
                           GDS into ``build/eco_cluster/results``
``eco-cluster-signoff``    the whole sign-off run with
                           ``signoff/prs_cluster_eco.toml``
=========================  ====================================================

The cluster's ECO runs on ``ECO_CLUSTER_THREADS`` (eight) and takes about
ten minutes on route 15 (record Kit update 4). Its settings are in
``eco/cluster_settings.mk``, which its make rule lists, and the engine's in
``eco/engine_settings.mk``. The base keeps a free site
on each side of its cells from the clock tree on, so the wider cells of the
update grow where they stand. On route 9, which had no such room, the ECO did
not route in five tries (record Cluster ECO 2). The switches tried there
stay, given through ``ECO_CLUSTER_ARGS``: ``ECO_FULL_ROUTE=1`` routes every
net again from a full global route with the base flow's layer reserve,
``ECO_FIRST_KINDS=`` leaves out the repair on the global routes' estimates,
and ``ECO_ROUTE_AGAIN`` and ``ECO_RIPUP_ROUNDS`` set how a route that ends
with violations is taken up again. The engine's views are no make
prerequisites of these targets, so nothing of the engine is rebuilt from
here: ``make eco-views`` comes first.

What differs from the engine
----------------------------

``kit_eco.tcl`` runs with the cluster's backend settings, and
``cluster_layer_rc.tcl`` adds the cluster's M8 and M9 resistance to the
updated layer RC. The names that the repair may change (``_*``, ``hold*``,
``rebuffer*``, ``load_slew*``) hold for the cluster as well. Its registers,
clock gates, clock and macro clock buffers (``clkbuf*``, ``clone*``,
``clock_*``), the ``aclk`` delay chain, the split ``scan_en`` buffers, port
buffers, the base's ``max_cap*`` buffers, the register files' tie cells and
the taps are held.

The spine is far more crowded than the engine, and the engine's sequence
did not serve there. The cluster sets these switches of ``kit_eco.tcl``:

============================  =========  ==========================================
Setting                       Value      Why
============================  =========  ==========================================
``HOLD_SLACK_MARGIN``         5 ps       the base's own repair on the routes keeps
                                         5 ps, and the base ends at +9 ps
``ECO_FIRST_KINDS``           setup,     slew buffers on the global routes'
                              hold       estimates came out on long slow routes
``ECO_HOLD_IF_MISSED``        set        hold padding in the first round took
                                         60 ps of setup from the write data
``ECO_SLEW_AIM_PS``           240        320 ps less the base's 25% on global
                                         routes
``ECO_ROUTED_SLEW_AIM_PS``    304        320 ps less 5% on extracted routes;
                                         at 15% the first round's buffers made
                                         a route round a file column
``ECO_ROUNDS``                3          rounds on the extracted wires
``ECO_ROUND_AFTER_WORSE``     set        a round that leaves setup worse is
                                         followed by another
``ECO_KEEP_VT_WIRES``         set        about 2,000 Vt swaps keep their wires
``ECO_LOCK_HELD_ONLY``        set        unchanged logic may shift to make room
``ECO_DETOUR_RATIO``          5          a net routed over five times its pins'
                                         span is routed again alone after the
                                         rounds; on route 15 one ran 242 um for
                                         44 um and left setup at -3.5 ps
============================  =========  ==========================================

Setup repair keeps the base's ``SETUP_MOVE_SEQUENCE`` (sizing and swaps,
no buffers). Slew and load are repaired only on the nets over the aim or
over their load limit, with every other net held. On all nets the repair
also buffers every net that runs into or over an engine, which put 43,000
buffers into the spine in a first try and overflowed the global routes.

When a detailed route ends with violations, the nets named at them lose
their wires and are routed again, three times at most, and the ECO stops
if any are left. In the reorder buffer's pin channels a plain second call
on the same wires left some 2,000 violations.

The engine's targets read none of these switches, and its ECO rebuilds to
the same DEF, byte for byte.

Sign-off
--------

``signoff/prs_cluster_eco.toml`` takes the cluster's limits and bump feed
points, the updated extraction rules at every corner, the xp-free cell LEFs
and the ECO'd engine as the ``prs_engine`` macro. Its ``levels`` check finds
the engine ECO's own run through the macro's ``report``. The ``[frozen]``
table keeps ports, pins and their order, the outline, the clock trees and the
placement of every start cell outside the repairable names, against the start
DEF read as a database by ``start_db.tcl``.
