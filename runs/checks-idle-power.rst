Idle power against the sustained workload
=========================================

The ratio compares the standard-cell power (sequential, combinational and
clock groups, macros aside) of the testbench's ``+test=idle`` run with that of
its ``+test=workload`` run, each over the window that the run itself prints
(``idle_from_ns`` to ``idle_to_ns``, ``workload_from_ns`` to
``workload_to_ns``). Each run is simulated twice on the netlists in four
states. The first pass must end in ``BENCH PASS`` and gives the window. The
second pass repeats the run, must print the same lines up to the window's end,
and stops there with switching activity written as SAIF from the window's
start. Power is then reported at the typical corner from the Liberty, the
netlist, the level's SDC in the ``func`` mode and the activity of each engine
copy, and of the cluster's own cells where the cluster netlist is given. At
least 95% of the pins must have activity.

Runs
----

``make check-idle-power`` (placed engine netlist in the cluster RTL) and
``make check-idle-power-cluster`` (both placed netlists), about 20 s and 40 s:

==============================  ==========  =============  =====
Cells                           Idle (mW)   Workload (mW)  Ratio
==============================  ==========  =============  =====
Four engines                    0.145       30.540         0.5%
Cluster's own cells             0.384       5.849          6.6%
Cluster in all                  0.529       36.389         1.5%
==============================  ==========  =============  =====

The windows were 3,296.7 to 6,125.7 ns (idle, 3,000 cycles) and 3,498.5 to
5,478.8 ns (workload, 300 periods of 7 cycles). Both start about 269 ns later
than in the two-state bench runs, which is why the window is always taken
from the same simulator and netlist. One engine's groups in the workload::

    Sequential 4.44 mW, Combinational 2.05 mW, Clock 0.90 mW, Macro 50.3 mW

The idle engine draws 36 uW, most of it leakage of the sequential cells, since
its root clock gate is closed. These are estimates. The netlists are placed,
with no clock tree and no wire parasitics, so the clock share of the workload
will grow once the trees are built. On the final databases the check reads
each level's SPEF and drops the estimate mark.

Bad input
---------

With ``--swap`` the idle activity stands in for the workload's, and the check
fails at 21,064%::

    FAIL idle_power: idle 30.540 mW of workload 0.145 mW is 21064.4%, limit 15%; windows idle 3498.5 to 5478.8 ns, workload 3296.7 to 6125.7 ns

Not checked
-----------

Glitches are not counted (zero-delay simulation). The routed netlists have not
been run.

Final netlists with parasitics
------------------------------

In a clean clone of commit 1680472, on the final netlists with the sign-off
runs' slow-corner parasitics::

    engine: idle 0.308 mW, workload 42.640 mW, 0.7%
    cluster: idle 2.670 mW, workload 15.270 mW, 17.5%
    PASS idle_power: idle 2.978 mW of workload 57.910 mW is 5.1%, limit 15%

The whole design idles at 5.1% of its sustained standard-cell power. The
spine alone idles at 17.5% of its own, above the 15% that the whole meets: its
clock tree, the AXI4-Lite port and the counters run while the engines' root
gates are closed. The check judges the whole design, as the figure is stated,
so this passes, and the spine's own figure is listed here as a weakness.
