Cluster sign-off 1: route 8 from a clean clone
==============================================

A clean clone of commit 4394919 built both levels with make from nothing:
``make gds views`` for the engine (about 5 minutes), ``make signoff-engine``,
``make cluster-gds`` (about 20 minutes) and ``make cluster-check-bumps``. The
engine's DEF came out byte for byte as in the working tree, and so did the
cluster's DEF of route 8 (``runs/cluster-route-2.rst``). The engine's run
passed all 27 checks that apply (``runs/excerpts/engine-signoff-3.txt``). The
cluster's whole run, with ``--record``, took 39 minutes on eight jobs::

    SIGNOFF PASS prs_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clone outside the project's tree;
``signoff lock`` passes in the tree. ``record`` wrote the cluster's figures to
``runs/signoff.csv``, which is committed. The check lines are in
``runs/excerpts/cluster-signoff-1.txt``.

=====================================  ====================  ==================
Figure                                 Limit                 Measured
=====================================  ====================  ==================
Setup slack, SS, func                  >= 0                  +9.2 ps
Hold slack, FF, func                   >= 0                  +9.6 ps
Static IR drop, each rail              <= 2.4%               2.23% (15.6 mV)
Clock skew, port skew                  --                    29.7 ps, 13.8 ps
Clock slew at the registers, TT        <= 60 ps              44.5 ps
DRC, router violations                 0                     0, 0
Placed cells (no fill, tap, macro)     --                    34,324
Synthesized cells                      <= 36,000             13,439
Power, func workload                   --                    539.5 mW
Mutants, all and control               85%, 70%              96.7%, 90.0%
Coverage, lines and branches           90%                   100%, 98.9%
Throughput, seven-state workload       >= 605.7 Mpps         606.0 Mpps
=====================================  ====================  ==================

Power counts each engine with the 85.66 mW of its own run and the register
files with the 2.0 mW each that the specification gives them, so the power and
the drop are estimates where they rest on the files. Paths that touch the
register files are timed on their typical-only view with 10% derates, so those
slacks are estimates too.

What this run does not cover: flat timing across the levels
(``runs/checks-flat-timing.rst``, run on the same views), the project's own
checks (``runs/checks-*.rst``), and the kit update. The setup slack at the
slow corner is 9 ps, short of the 30 ps that the plan keeps for the kit
update. The worst path runs from ``phv_ready`` and the reorder buffer's ready
flags through the write select into the files' write data, behind the hold
buffers that the same pins need.
