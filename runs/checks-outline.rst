Outline of each level
=====================

``scripts/check_outline.tcl`` measures the die and core of a level's database
and holds the core's width, height and area to the targets in
``scripts/check_outline.targets`` (the plan's sizes within 5%, and the area
within about 10%). In the cluster it also measures the channel between the
two engines of each row (at most 12 um) and the room between each engine and
the nearest object of the spine (at least 2 um). Utilization and the aspect
ratio come from the floorplan target check, ``scripts/check_floorplan.tcl``,
which the make target runs first with the level's flow settings and whose
verdicts the outline check reads, so they are not measured twice.

Runs
----

``make check-outline-engine check-outline-cluster`` on the placed databases:

=====================  ====================  ===========================
Figure                 Engine                Cluster
=====================  ====================  ===========================
Core                   139.5 x 209.5 um      296.2 x 587.2 um
Core area              29,236 um2            173,969 um2
Die                    142.1 x 211.7 um      298.4 x 589.4 um
Utilization            52.3% (50 to 54)      not judged
Aspect ratio           1.502 (1.45 to 1.55)  not judged
Channels               -                     11.81 um
Engine to spine        -                     2.16 um
Verdict                PASS                  FAIL
=====================  ====================  ===========================

The cluster fails only because ``check_floorplan.targets`` has no table for
``prs_cluster`` yet, so the floorplan check gives no utilization or aspect
ratio verdict for it::

    FAIL targets: no table for prs_cluster in .../scripts/check_floorplan.targets

Bad input
---------

``tests/cases/move_block.tcl`` moves ``u_engine_se`` 2 um east in a copy of
the cluster's database, and the channel check fails::

    FAIL channel u_engine_sw to u_engine_se: 13.808 um, at most 12.0

Not checked
-----------

The cluster's utilization and aspect ratio, until its target table exists.
The routed databases have not been measured.

Final layouts
-------------

In a clean clone of commit 1680472::

    FAIL outline prs_engine: utilization missed; core 139.5 x 209.5 um (29236 um2), die 142.1 x 211.7 um, utilization 54.2%, aspect_ratio 1.502
    PASS outline prs_cluster: core 296.2 x 587.2 um (173969 um2), die 298.4 x 589.4 um, channels 11.81 um at most, block rows 163.9 um apart, spine 2.16 um from the blocks, utilization 75.7%, aspect_ratio 1.982

The engine was placed at 52.4%, and the clock tree and hold repair took its
final utilization to 54.2%, over the target's 50 to 54%. It stays a listed
miss. At exactly 52% the frozen RTL's placed area (15,311.5 um2, cells, taps
and macros) gives an engine core of 139.536 x 211.140 um (782 rows), a die of
142.128 x 213.300 um (30,316 um2), and by the cluster's outline rule a
cluster core of 296.244 x 590.490 um and a die of 298.404 x 592.650 um
(176,849 um2).
