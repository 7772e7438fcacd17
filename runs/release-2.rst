Release 2: the fresh clone of route 11 and its ECOs, and the release runs
=========================================================================

``make signoff`` was started in a fresh clone of commit f2e35a4 with an empty
build folder and an empty ``HOME``, on eight threads, at 20:35. It did not
run to its end as one command, and this record says what ran where.

Fresh clone
-----------

=====================================  ==========================================================
Part                                   Result
=====================================  ==========================================================
``signoff-engine``                     SIGNOFF PASS, 29 checks (lock included)
``views``                              PASS
``cluster-views``                      the cluster built to GDS and its views written; the final
                                       DEF is route 11's byte for byte (SHA-256 192b6964...)
rest of ``make signoff``               stopped at 20:54, when a stop meant for a run of the
                                       working tree matched its command line
=====================================  ==========================================================

At 20:59 the clone was fast-forwarded to commit 76623c0, while only the
cluster's views were still being written. The commits between change the ECO
script (``kit_eco.tcl``) and records, which none of the parts above reads.
The remaining parts were started again as ``make signoff SIGNOFF_PARTS=...``
at 21:30 and failed a few minutes later, when the disk filled with the
working tree's old build folders (``No space left on device``). After space
was made, the clone built both ECOs (``make eco-engine eco-views`` and ``make
eco-cluster``) and ran the ECOs' sign-off (``make signoff
SIGNOFF_PARTS='eco-signoff eco-cluster-signoff'``, ``runs/excerpts/clean-eco-signoff-1.txt``).
The final DEFs equal the working tree's byte for byte:

===========  ================  ==============================================
Level        DEF SHA-256       Sign-off of that layout
===========  ================  ==============================================
engine       42fabb22...       SIGNOFF PASS, 29 checks, in this clone
cluster      192b6964...       SIGNOFF PASS, 29 checks; 30 with ``--release``
                               (working tree, ``runs/excerpts/cluster-signoff-3.txt``,
                               ``cluster-release-2.txt``)
engine ECO   24d8d58c...       SIGNOFF PASS, 30 checks, in this clone
cluster ECO  d5593d97...       30 checks pass in this clone, ``levels``
                               included; ``record`` fails (below)
===========  ================  ==============================================

The ECO'd cluster's ``record`` check fails in the clone because its
``runs/signoff.csv``, that of commit 76623c0, has no row for
``prs_cluster_eco`` yet. The rows were written by the working tree's whole
run of the same layout and committed in 9b4cb62. That run passed 29 checks
and failed ``levels``, since the working tree's ECO'd engine GDS had been
written again after its own run judged it; the engine ECO's run was then made
again on that GDS (SIGNOFF PASS, 30 checks, ``runs/excerpts/engine-eco-signoff-3.txt``).

Hand-off views
--------------

``make handoff`` then ran in the same clone (exit status 0). It wrote the
views of both ECO'd levels into ``build/handoff`` and read the cluster's back::

    PASS handoff_timing slow: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_timing typical: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_timing fast: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_placement: prs_cluster 298.404 x 589.410 um, 1759 pins, 15 obstructions, placed in a die

Release runs
------------

=====================  ==============================================  ==========================================
Configuration          Verdict                                         Excerpt
=====================  ==============================================  ==========================================
``prs_cluster``        SIGNOFF PASS, 30 checks                         ``runs/excerpts/cluster-release-2.txt``
``prs_cluster_eco``    first run: 30 checks pass, ``record`` fails      ``runs/excerpts/cluster-eco-release-1.txt``
                       on power (544.29 mW against 197.16 recorded)
``prs_cluster_eco``    second run: SIGNOFF PASS, 31 checks             ``runs/excerpts/cluster-eco-release-2.txt``
``prs_engine``         not run again; Release 1's SIGNOFF PASS is on    ``runs/release-1.rst``
                       the same final DEF (42fabb22...)
``prs_engine_eco``     not run again; Release 1's SIGNOFF PASS is on    ``runs/release-1.rst``
                       the same final DEF (24d8d58c...)
=====================  ==============================================  ==========================================

The first release run of the ECO'd cluster passed every check but the record
of its power. The recorded 197.16 mW came from its whole run in the working
tree, where the engine ECO's own run had not judged the engine GDS in use, so
the engines' power was not counted. After the engine ECO's run on that GDS
(``runs/excerpts/engine-eco-signoff-3.txt``), a partial run with ``--only
power --record`` wrote 544.29 mW (``runs/excerpts/cluster-eco-power-record-1.txt``),
and the release run was made again.

Not run
-------

* ``make signoff`` end to end, as one command, from a clean checkout of the
  last commit. The parts above cover every build of it from a clean clone,
  and every sign-off run of it ran on byte-identical layouts, but the own
  checks on the base and on the ECO'd levels ran in the working tree
  (``runs/excerpts/own-checks-route11.txt`` and ``cluster-eco-own-checks-1.txt``).
