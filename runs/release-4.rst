Release 4: make signoff from a fresh clone of release 1.1's commit
==================================================================

Release 1.1 is the ECO'd design of Kit update 5, on the bases of Base 4.
Every record row was committed first, at a3a40b5 (the release commit), so
that a clone of that commit holds them. The repository was then cloned into
a new folder beside the working tree, with an empty build folder (a link to
an empty folder under ``/var/cache``) and an empty ``HOME``, and ``make
signoff`` ran once, as one command, with its exit status captured::

    HOME=<empty folder> make signoff; echo "make signoff exit status: $?"

Two starts came before it, and neither ran any part:

* The first, in a clone under ``/var/cache``, was started with the whole
  environment cleared (``env -i``), which took away the kit's location:
  synthesis could not read the first cell library, and all eleven parts
  failed within seven seconds (exit status 2). The command line, not the
  repository, was at fault.
* The second, in a fresh clone at the same place with only ``HOME``
  emptied, found no lock beside the clone, so the sign-off's ``lock`` check
  had nothing to compare (N/A). It was stopped a minute in, during the
  engine's sign-off, and the clone was made again beside the working tree,
  where the lock check compares the project as it should.

Nothing from either start stands in for the run below.

Verdict lines
-------------

The run went from 2026-12-26 14:05:21 to 2026-12-26 15:56:58 and ended with ``make signoff exit status:
0``. Its verdict lines (``runs/excerpts/clean-signoff-4.txt``), in the
order printed::

    SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: PASS signoff-engine
    signoff: PASS views
    signoff: PASS cluster-views
    signoff: PASS cluster-check-bumps
    SIGNOFF PASS prs_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: PASS signoff-cluster
    own checks: 13 passed, 0 failed
    signoff: PASS own-checks
    signoff: PASS eco-engine
    SIGNOFF PASS prs_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS eco-signoff
    signoff: PASS eco-cluster
    SIGNOFF PASS prs_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: PASS eco-cluster-signoff
    own checks: 9 passed, 0 failed
    signoff: PASS own-checks-eco

Layouts
-------

The clean run's DEFs equal the working tree's, on which the records
were written, byte for byte:

==================  ================================
Layout              DEF checksum (MD5)
==================  ================================
engine base         c4ae8e490ba0c5db0ebb3973ccea6401
cluster, route 24   fbf6f2e15e5ef1d1bb6c1fe9a93eff64
engine ECO          609fccf6691e55308c0cca58e380d376
cluster ECO         14c0654c60958b049cbdb27d3f5d79d4
==================  ================================

Release runs
------------

``signoff run --release`` ran on the layouts of that clean run, in the same
clone, each into a folder of its own so that the clean run's folders, which
the cluster's ``levels`` check reads, stay as they were. No more than two
cluster-level sign-off runs shared the machine at a time: the cluster's
release run beside the clean run's cluster sign-off, and the ECO'd
cluster's beside the clean run's ECO'd cluster sign-off.

=====================  ===========================  ================================
Configuration          Verdict                      Excerpt
=====================  ===========================  ================================
``prs_engine``         SIGNOFF PASS, 29 checks      ``engine-release-4.txt``
``prs_cluster``        SIGNOFF PASS, 30 checks      ``cluster-release-4.txt``
``prs_engine_eco``     SIGNOFF PASS, 30 checks      ``engine-eco-release-4.txt``
``prs_cluster_eco``    SIGNOFF PASS, 31 checks      ``cluster-eco-release-4.txt``
=====================  ===========================  ================================

Hand-off
--------

``make handoff`` ran in the same clone while the clean run's last parts went
on; it wrote only views that those parts do not read, and ended with
``make handoff exit status: 0``. It wrote the views of both ECO'd
levels into ``build/handoff`` and read the cluster's back::

    PASS handoff_timing slow: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_timing typical: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_timing fast: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_placement: prs_cluster 298.404 x 589.410 um, 1759 pins, 15 obstructions, placed in a die

CI (``.ci/run``) on a clean clone of a3a40b5 with an empty ``HOME``: 11
passed, 0 failed, exit status 0.
