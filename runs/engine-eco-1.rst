Engine ECO 1: the kit update on the frozen routed engine
========================================================

The kit update was taken on a copy of the engine's frozen routed database
(the base of ``runs/engine-final-1.rst``) with
``make -f Makefile -f eco/eco.mk THREADS=4 eco-engine eco-views``, and signed
off with ``signoff/prs_engine_eco.toml``, four threads throughout. Each ECO run
takes about a minute. The whole sign-off run took 25 minutes and gave
``SIGNOFF FAIL`` on the ``record`` check alone, for want of a row in
``runs/signoff.csv``.

==================================  ==========  =========  ======  =====  ==============
Run                                 Setup (ps)  Hold (ps)  Overfl  DRC    Cell area um2
==================================  ==========  =========  ======  =====  ==============
base, flow, kit's rules             +64.7       +9.6       0       0      3,639
base, flow, updated rules           +59.2       +9.8       --      --     3,639
ECO, repair free on every cell      +36.5       +10.7      26      0      not kept
  same, sign-off timing subset      +48.4       +10.7      --      --     4,154
ECO, registers held, one round      +15.2       +10.5      14      0      not kept
ECO, second round on extraction     +45.2       +10.5      18      0      4,162
  same, whole sign-off              +59.3       +10.3      --      0      4,162
==================================  ==========  =========  ======  =====  ==============

Flow figures are the ECO script's, on wires extracted with the updated rules;
overflow is the incremental global route's, in tracks over its reserve. Every
ECO run swapped 9,089 cells in place, rebuilt 1,721 into 3,831 cells, and left
no xp cell and no one-site gap.

Repair moved registers
----------------------

The first ECO let timing repair work on every cell. It sized and moved
registers, and took out some of the base flow's repair buffers. A trial with
``placement`` in the ``[frozen]`` table failed on 7,858 start cells, 203 of
them registers (126 moved, the rest resized)::

    fail placement: 7858 changes: _18403_ (was 89.964 40.5 R0, is 89.91 40.5 R0), ...
      u_context.window_last\[213\]$_DFF_P_ ... SDFHx1 -> SDFHx2

The kit update needs nothing of the registers, clock gates, clock and port
buffers or taps, so the repair now holds them with dont_touch. That alone
left 11 registers one site off, moved off sagging rails by the repair
despite the hold (RSZ-9496), and the script now puts back any held cell the
repair moved (473 of them in the first round). The table then keeps
``placement`` with the logic gates and the base's repair cells excepted, and
passes.

The first route missed what the global routes promised
------------------------------------------------------

With the registers held, repair on the global routes reported +58.5 ps, and
extraction after the route gave +15.2 ps. The worst paths ran through a
base-flow inverter (``rebuffer7475``, INVx3, 16 loads) whose net had gained
load from the wider cells and now took 189 ps::

    16   21.7  157.8  189.2  894.0 ^ rebuffer7475/Y (INVx3_ASAP7_75t_L)
                                15.2   slack (MET)

A second round now runs whenever setup misses 30 ps or hold 10 ps on the
extracted wires. It repairs on them, here resizing two cells, and routes the
eight nets it changed, for +45.2 ps. Hold is repaired in that round only if
it misses, since a first try with hold repair in it added 599 hold buffers
for margin alone.

Sign-off
--------

Sign-off reads the layout through the kit update's cell LEFs, which have no
xp cell. The first subset run could not read the frozen start DEF through
them::

    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (INVxp67_ASAP7_75t_L) ...

``eco/start_db.tcl`` now turns the start DEF into a database of the open
OpenROAD with the kit's full library. Two except names that matched nothing
(``load_slew*``, ``FILLER_*``) were dropped. The whole run on the final build::

    PASS  frozen       7 of 7 items passed, 67 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  drc          3 of 3 items passed, 958 s
    PASS  mutants      2 of 2 items passed, 1014 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prs_engine_eco: run once with --record, and commit it
    SIGNOFF FAIL prs_engine_eco (not signed off): 28 passed; failed: record; not applicable: antenna, rebuilt, levels, goals, faults

==========================  ============  ============
Figure                      Base          ECO
==========================  ============  ============
setup, func, SS (ps)        +74.8         +59.3
hold, func, FF (ps)         +8.9          +10.3
placed cells                24,012        26,201
cell area (um2)             3,639.3       4,161.6
utilization (%)             54.2          56.1
wire length (um)            319,053       338,704
wire capacitance, SS (pF)   54.52         64.65
power, workload (mW)        85.66         86.78
IR drop, VDD (%)            0.433         0.436
clock slew, TT (ps)         44.7          45.9
port skew, SS (ps)          24.9          25.1
router and DRC violations   0             0
mutants caught (%)          93.3          93.3
==========================  ============  ============

The ``[frozen]`` table found no change to ports, pins, pin order, outline,
clock tree or the held cells, and counted 2,833 cells added, 644 removed,
10,628 resized, 6,890 moved and 18,185 nets rerouted. Equivalence with the
base's synthesized netlist and the RTL check passed, with the 468 cones that
repair rebuilt.

Not checked
-----------

The ``record`` row was not written. No flat timing across the cluster and the
ECO'd engine was run, nor a scan shift simulation through the chains, which
the ECO left in their order. The macros' timing is typical only, so every
figure on a macro path is an estimate. The cluster's own ECO has not started.
