Engine final 1: the committed flow to GDS and its sign-off
==========================================================

The engine was built from synthesis to GDS and hand-off views with
``make views THREADS=8`` at commit 55265bb (RTL at 2057f19), and signed off
with ``make signoff-engine SIGNOFF_ARGS=--record``. The sign-off run gave
SIGNOFF PASS. From the floorplan to the views the flow takes about 100 s on
eight threads, and the sign-off run 12 minutes.

=========================  ==========  =========  ==========  =======  ========
Stage                      Cells       Area um2   Setup (ps)  Hold     Overflow
=========================  ==========  =========  ==========  =======  ========
Placement                  21,306      3,378.7    +64.7       -12.2    0.0997
Clock tree                 23,301      3,572.7    +64.8       +10.0    --
Global route               24,012      3,639.3    +60.5       +10.1    0
Final, extracted           24,012      3,639.3    +64.7       +9.6     0
Sign-off                   24,012      3,639.3    +74.8       +8.9     --
=========================  ==========  =========  ==========  =======  ========

Setup is the slow corner's and hold the fast corner's, TNS is 0 at both from
the tree on, and placement overflow is that of global placement. Utilization
is 53.3% (54.2% as sign-off counts it, with the fill taps), on a core of
139.536 x 209.520 um and a die of 142.128 x 211.680 um. LVT holds 99.3% of
the cells, SLVT 0.6%.

Clock tree
----------

The tree builder put 296 LVT buffers on ``clk``::

    [INFO CTS-0901]  Latency 256.3 - 272.0 ps, skew 15.6 ps, largest slew at a register 60.2 ps, wire 11973 um
    [INFO FLW-0913] Clock: the free clock reaches the same 7 cells as before the tree

The registers arrive at 276.7 ps on average at the slow corner. The header
buffer's lines arrive at 204 and 238 ps and the PHV banks at 217 to 238 ps,
each from a BUFx12f of its own. The slice and action tables, over 100 um from
any register, arrive at 273 to 289 ps through a second buffer at the tree.
The scan chains were ordered by clock leaf (5,500 of 6,044 shift paths on one
leaf net), and repair added 1,774 hold buffers after the tree and 695 at
global route, 1,916 BUFx2 and 553 BUFx4 and no HB or xp cell. Sign-off
measured 44.7 ps of clock slew at the typical corner (limit 60), 38 ps of
clock skew and 24.9 ps of skew among the port registers.

Rows and fill
-------------

The flow reads the kit's cell LEFs without FILLERxp5, so the legalizer keeps
every gap two sites wide or more, at placement and after every repair. The
rows are filled before detailed routing from FILLER (2 sites), the DECAP
cells (4 to 22 sites) and the tap with filler (3 sites), in all three Vt. The
flow's own check counts the gaps after the tree, at global route and after
the fill, and stops on a one-site gap or a FILLERxp5::

    [INFO FLW-0905] Rows: 0 gaps of one site, 14304 wider gaps, 0 FILLERxp5     (after the tree)
    [INFO DPL-0001] Placed 55495 filler instances.
    [INFO FLW-0905] Rows: 0 gaps of one site, 0 wider gaps, 0 FILLERxp5         (after the fill)

Routing
-------

Global routing ended with no overflow, and detailed routing with no
violation after 9 s. The kit has no antenna rules, so antenna repair found
nothing to do. The GDS merge leaves the four fakeram and fakeregfile cells
empty, as the kit ships no layout for them.

Sign-off
--------

Before this run, two sign-off runs on earlier builds of the same day failed
and led to commits 7c2d67e and 55265bb. The first could not read the final
netlist, where a macro clock buffer and its net had one name. The second
found the scan inputs unread, because the chains had been reordered from a
stale record, and the PHV banks 1.5% down on VDD (limit 0.6%) with a single
pair of straps each::

    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...
    fail drop/VDD: 1.4754 % (at most 0.6), 10.3 mV at u_phv.g_bank[1].u_bank.u_macro (110.452, 31.2)

With both fixed, the run passed every layout, timing and logic check. IR drop
is 0.43% (3.0 mV), power on the cluster workload 85.7 mW, and the kit's DRC
deck found nothing beyond what stock blocks show. The testbench then caught
20 of 30 mutants (66.7% against 85%). With its eleven runs on the engine
where it stands (commit cbc8e65) it caught 93.3%, and the recorded run on the
same build gave ``SIGNOFF PASS prs_engine: 27 passed``. The lines are in
excerpts/engine-signoff-1.txt.

Views
-----

``make views`` writes into ``build/prs_engine/views``: ``prs_engine.lef``,
``prs_engine_slow.lib``, ``prs_engine_typical.lib``, ``prs_engine_fast.lib``,
``prs_engine.v``, ``prs_engine_{slow,typical,fast}.spef`` and
``prs_engine.sdc``, and the GDS stays at
``build/prs_engine/results/6_final.gds``. Each Liberty view comes from a
session with its corner alone, its SPEF and the SDC without the driving cell.
``phv_valid`` leaves 335, 243 and 192 ps after the clock at the slow, typical
and fast corners, at the least load. The kit's extraction rules have one
model, so the three SPEF files carry the same RC.

Not checked: flat timing across the cluster and the engine, a scan shift
simulation through the reordered chains, and the views against the final
database (no [[rebuilt]] entry). The macros' timing is typical only, so
every figure on a macro path is an estimate.
