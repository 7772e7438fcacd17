Flat timing across both levels
==============================

``scripts/flat_timing.tcl`` reads the routed netlists of the cluster and the
engine, links ``prs_cluster`` with the engine netlist under each of its four
instances, reads the cluster's SPEF and each engine copy's SPEF (by
``read_spef -path``) at the slow and fast corners, and reads
``constraints/prs_cluster.sdc`` once for each mode with the clock trees taken
as built. It reports the worst setup and hold slack and the total negative
slack at both corners, writes the ten worst paths of each to
``build/own_checks/flat/``, and fails on any negative slack or any endpoint
that ``check_setup`` finds unconstrained.

Runs
----

``make check-flat-timing`` fails today, as it must, because neither level is
routed::

    FAIL flat_timing func: missing build/prs_cluster/results/6_final.v, build/prs_engine/results/6_final.v, build/prs_cluster/results/6_final_slow.spef, build/prs_engine/results/6_final_slow.spef, build/prs_cluster/results/6_final_fast.spef, build/prs_engine/results/6_final_fast.spef

The same failure is printed for ``shift``. The paths are make variables
(``FLAT_ENGINE_NETLIST``, ``FLAT_CLUSTER_NETLIST`` and ``FLAT_*_SPEF_SLOW``
and ``_FAST``) in case the flow names its hand-off files otherwise.

To see the script's own steps run, a copy of it without the SPEF reads was
run on the placed netlists of both levels, written from their
``3_place.odb``. It linked the four engine copies, read the SDC in ``func``
and in ``shift`` and reported all eight figures, in about 6 s a mode. The
slacks (setup -9.4 ns at the slow corner in ``func``) only show that the
placed netlists have no clock trees, whose unbuffered nets the propagated
clocks then cross, and were not judged.

Not checked
-----------

Nothing is judged yet. Whether the engine's SPEF carries the same net names as
its final netlist, and how long the full flat run takes, can only be seen once
both levels are routed.

First run on routed levels
--------------------------

``make check-flat-timing`` on commit 31c4170 read the engine's final netlist
and SPEFs (``runs/engine-final-1.rst``) and the cluster's
(``runs/cluster-route-1.rst``), and failed on hold in both modes::

    FAIL flat_timing func: hold slow, hold fast; setup slow 74.8 ps (TNS 0.0), hold slow -41.8 ps (TNS -1673.6), setup fast 191.8 ps (TNS 0.0), hold fast -17.2 ps (TNS -813.4)
    FAIL flat_timing shift: hold slow, hold fast; setup slow 6477.1 ps (TNS 0.0), hold slow -41.8 ps (TNS -1673.6), setup fast 6659.6 ps (TNS 0.0), hold fast -17.2 ps (TNS -813.4)

Each level meets hold alone (+8.9 ps in the engine, +5.4 ps in the cluster),
so the misses lie on paths across the boundary, where each level's repair
saw the other through its timing view. The failing paths have not been read
yet. The item stands in the pending list as ``flat_timing``.
