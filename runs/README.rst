Runs
====

One row for each run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold) with 5% OCV and the SDC's uncertainty,
on estimated wires; before the clock tree the clocks are ideal and hold is
not repaired, so the hold column only shows what repair will face. Overflow
is that of global placement until global routing runs.

======================  ================  ==========  =========  =========  ========  ====  ==============  ==========================
Run                     Stage reached     WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC   Cell area um2   Record
======================  ================  ==========  =========  =========  ========  ====  ==============  ==========================
engine, RTL f4d5fe9     placement         -0.9        -0.9       not run    0.10      --    3344            engine-place-1.rst
engine, RTL f4d5fe9     placement         -42.9       -1267.5    not run    0.10      --    3325            engine-place-1.rst
engine, RTL 625ea02     placement         +56.3       0.0        -11.8      0.10      --    3380            engine-place-2.rst
cluster, RTL 2576ced    placement         -100.5      -490.2     -36.2      0.10      --    4513            cluster-place-1.rst
cluster, RTL 2576ced    placement         -40.5       -40.5      -36.1      0.10      --    4714            cluster-place-1.rst
cluster, RTL 2576ced    placement         -70.2       -167.8     -36.1      0.10      --    4583            cluster-place-1.rst
cluster, RTL 2576ced    placement         -50.4       -69.1      -36.2      0.10      --    4580            cluster-place-1.rst
======================  ================  ==========  =========  =========  ========  ====  ==============  ==========================
