Release 3: make signoff from a fresh clone of the release commit
================================================================

Release 1.0 is the ECO'd design on the fixed engine. Every record row was
committed first, at be042bf, so that a clone of that commit holds them. The
repository was then cloned into a new folder with an empty build folder (a
link to an empty folder under ``/var/cache``) and an empty ``HOME``, and
``make signoff`` ran once, as one command, from 05:48 to 07:32, with the
clone neither stopped nor updated while it ran.

That was the second fresh clone. In the first (04:22 to 05:44) ten of the
eleven parts passed, with the same four layouts byte for byte, and
``eco-cluster-signoff`` failed: the kernel killed its sign-off process for
want of memory (``Out of memory: Killed process 26605 (python3)``, 12 GB
resident) while three release runs ran beside it in the same clone. The
cause lay outside the repository, so nothing was committed. The release runs
of that clone (``prs_engine``: SIGNOFF PASS, 29 checks; ``prs_engine_eco``:
SIGNOFF PASS, 30 checks) were stopped or set aside with it, and the whole
command was run again in a new clone, with no more than two cluster-level
sign-off runs at a time beside it.

Verdict lines
-------------

``runs/excerpts/clean-signoff-3.txt``, in the order printed::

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

Every part passed, so by its own rule the target ends with status 0; its
exit code itself was not captured.

Layouts
-------

The clean run's DEFs equal the working tree's, on which the records were
written, byte for byte:

==================  ================================
Layout              DEF checksum (MD5)
==================  ================================
engine base         9ad8373c9cce3431ed57a188e875ab56
cluster, route 15   a08192066417d56c817a32813d94c35a
engine ECO          61f1161c5b6a19571c6b7f23cd4775b9
cluster ECO         c782aae8ce1b1438494b2a4e599dd728
==================  ================================

Release runs
------------

``signoff run --release`` ran on the layouts of that clean run, in the same
clone, each into a folder of its own so that the clean run's folders, which
the cluster's ``levels`` check reads, stay as they were.

=====================  ===========================  ================================
Configuration          Verdict                      Excerpt
=====================  ===========================  ================================
``prs_engine``         SIGNOFF PASS, 29 checks      ``engine-release-3.txt``
``prs_cluster``        SIGNOFF PASS, 30 checks      ``cluster-release-3.txt``
``prs_engine_eco``     SIGNOFF PASS, 30 checks      ``engine-eco-release-3.txt``
``prs_cluster_eco``    SIGNOFF PASS, 31 checks      ``cluster-eco-release-3.txt``
=====================  ===========================  ================================

The engine's and the cluster's release runs ran beside the clean run's
later parts, and the ECO'd cluster's after the cluster's had ended, so that
no more than two cluster-level sign-off runs shared the machine.

Hand-off
--------

``make handoff`` ran in the same clone at 07:09, while ``make signoff`` ran
its last parts (the ECO'd cluster's sign-off and the own checks after it)
and the ECO'd cluster's release run went on. It read their layouts, wrote
only views that those runs do not read. Its log holds no error line (its
exit code was not captured). It wrote the views of both ECO'd levels into
``build/handoff`` and read the cluster's back::

    PASS handoff_timing slow: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_timing typical: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_timing fast: 1759 pins, 2 clocks, 638 setup checks, 1117 clock-to-output arcs, paths both ways
    PASS handoff_placement: prs_cluster 298.404 x 589.410 um, 1759 pins, 15 obstructions, placed in a die

CI (``.ci/run``) on a clean clone with an empty ``HOME``: 11 passed, 0
failed, at be042bf and again at b0e8fbe.
