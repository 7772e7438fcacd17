Malimbe-PRS integration notes
=============================

The chip places the parser cluster (``prs_cluster``) 64 times, once for each
400GbE port. Each copy is one hard block of 298.404 x 589.410 um (core
296.244 x 587.250 um) that holds four parse engines, the spine between them
and 76 SRAM macros. Headers come in at the west edge, PHVs leave at the east
edge, the AXI4-Lite table port enters at the south edge and scan at the north
edge. The block routes its signals on M2 to M7 and carries its power mesh on
M8 and M9, and its abstract blocks M1 to M9 over the whole outline, so the
chip routes nothing across it.

Every measured figure below names the run record that it comes from, by the
record's title. The cluster's figures are those of route 11, the base of
Cluster route 4. Route 11 has the RTL, floorplan, pins and scan chains of
route 9 (Cluster route 3), but from the clock tree on its legalizations keep
one free site beside every cell, so that the wider x1 cells of the kit update
ECO can grow in place. It passed sign-off with 29 checks (Cluster route 4)
and a release run with 30. A figure from a run that was not repeated on
route 11 is route 9's and says so.

The chip receives the ECO'd cluster, the kit update taken on route 11 with
the ECO'd engine in place (Cluster ECO 3). It replaced all 4,943 xp cells,
routed clean and ends at +36.7 ps of setup and +5.3 ps of hold in its own
timing. Its whole sign-off run in the working tree passed 29 checks, with
setup +56.2 ps at the slow corner and hold +5.2 ps at the fast one, and
failed the ``levels`` check against an engine GDS written again after the
engine's own run. Once the engine ECO was signed off on that GDS, its release
run gave SIGNOFF PASS with 31 checks (Release 2). Where
the ECO'd cluster's figures exist, the tables give them beside the base's.
Figures marked (est.) rest on the macros, which have a typical view only.

Pins
----

The pin places come from the routed DEF of route 11 (Cluster route 4) and are
the same as on route 9. Route 9 kept route 8's pins except ``phv_ready``,
which it moved to the east edge between the two groups of PHV ports (Cluster
route 3). The kit update ECO keeps every port, pin and pin order, and
sign-off's frozen check holds it to them on route 11 (Cluster ECO 3).
Positions are pin centres, from the die's lower left corner.

=======  ===========================================  =====  ====================  ===================================
Edge     Ports                                        Pins   Layers                Place (um)
=======  ===========================================  =====  ====================  ===================================
West     ``clk``                                      1      M4                    y 294.684, the spine's centre line
West     ``rst_n``, ``hdr_*``                         523    M4 300, M6 223        y 245.2 to 337.0
East     ``phv_*``, lower group                       525    M4 300, M6 225        y 237.8 to 266.6
East     ``phv_ready``                                1      M4                    y 294.780, between the groups
East     ``phv_*``, upper group                       512    M4 293, M6 219        y 323.0 to 351.0
South    ``aclk``, ``aresetn``, ``s_axi_*``           116    M5                    x 143.3 to 154.4
North    ``scan_en``, ``scan_in``, ``scan_out``       81     M5                    x 143.3 to 155.1
Top      ``VDD``, ``VSS``                             2      M9, 57 straps each    the whole die height
=======  ===========================================  =====  ====================  ===================================

The east edge holds 594 pins on M4 and 444 on M6 in all. The lower group
holds ``phv_valid``, ``phv_status`` and the ``phv_data`` slices of the lower
reorder files, and the upper group the slices of the upper files. ``aclk``
sits at x 143.340, at the west end of the south group. The AXI4-Lite and scan
pins stand in the 12 um channels between the engines, so the chip's wires to
them arrive from the south and north only.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the cluster's own
registers on that interface, not from the clock pin. The inside share is the
rest of the period. Every port has a minimum outside delay of 0 ps, so the
chip's data must not change before that mean arrival and the cluster's
outputs hold until it. Inputs are driven by a BUFx2 in the constraints.

.. list-table:: Port budgets in the ``func`` mode
   :header-rows: 1
   :widths: 28 8 11 10 10 33

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Load (fF)
     - Set by
   * - ``hdr_*`` inputs
     - ``clk``
     - 380
     - 563
     -
     - the specification's
   * - ``hdr_ready``
     - ``clk``
     - 380
     - 563
     - 4
     - the specification's
   * - ``phv_ready``
     - ``clk``
     - 425
     - 518
     -
     - the specification's
   * - ``phv_valid``, ``phv_data``, ``phv_status``
     - ``clk``
     - 425
     - 518
     - 10
     - the specification's
   * - ``s_axi_*``
     - ``aclk``
     - 945
     - 941
     - 10 (outputs)
     - the specification's
   * - ``rst_n``
     - ``clk``
     - 380
     - 563
     -
     - the project, at the header budget
   * - ``aresetn``
     - ``aclk``
     - 945
     - 941
     -
     - the project, at the AXI4-Lite budget
   * - ``scan_in[38:0]``
     - ``clk``
     - 150
     - 793
     -
     - the project (see Scan)
   * - ``scan_out[38:0]``
     - ``clk``
     - 300
     - 643
     - 4
     - the project (see Scan)
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``aclk``
     - 945
     - 941
     - 4 (output)
     - the project, at the AXI4-Lite budget

In the ``shift`` mode the scan ports get 3,000 ps outside at the tester's
10 ns, and the other interfaces keep the budgets above. The ``clk`` and
``aclk`` pins are driven by a BUFx2 as well.

The registers of each interface sit on one branch of the tree, so the budget
loses only their spread around the mean. On route 11 sign-off measured
23.8 ps of port skew at the slow corner and 35.8 ps of clock skew (Cluster
route 4). After the kit update ECO they are 23.5 ps and 35.7 ps (Cluster
ECO 3).

Clocks
------

=========  ==================  =============  ==============  ===================
Clock      Pin                 ``func``       ``shift``       Uncertainty
=========  ==================  =============  ==============  ===================
``clk``    west, M4            0.943 ns       10 ns           28 ps setup, 8 ps hold
``aclk``   south, M5           1.886 ns       10 ns           28 ps setup, 8 ps hold
=========  ==================  =============  ==============  ===================

Cells and nets carry 5% derates early and late, and the register files 10%.

``aclk`` is divided from ``clk`` outside the cluster. Its rising edges must
coincide with every second rising edge of ``clk`` at the cluster's pins. The
two clocks are timed together, with no synchronizer between them, and the
requests and acknowledges between the domains are toggles that hold until
answered. A path from one domain to the other gets one ``clk`` period for
setup, and hold between them is a same-edge check. Inside the cluster the
``aclk`` tree is delayed at its root so that its registers arrive 10 ps after
the table copy registers that take their data, at the fast corner. The
cluster is timed with both pin edges exactly aligned, so any skew that the
chip leaves between the two pins comes out of the crossing paths' margins. In
the ``shift`` mode both clocks run in phase at 10 ns from the tester.

The register files' clocks are also placed for hold. Each file has a read and
a write clock buffer, and the write buffer is fed from the tree net that
brings the file nearest an aim ahead of the spine's mean at the fast corner
(40 ps for the FIFO files, 30 ps for the reorder files), no more than 80 ps
ahead at the slow corner. Within that limit no tree net brings a reorder file
ahead, so the reorder files stay on the leaves of the register tree. Timing
repair pads only the ends that miss hold. Route 11 holds 7,640 hold buffers
(Cluster route 4), where route 9 held 6,185 and route 8 12,139 (Cluster
route 3). Route 11's clock tree and global route legalizations keep a free
site on each side of every cell for the kit update ECO, and that padding
costs 1,455 of its hold buffers.

Insertion delay
~~~~~~~~~~~~~~~

The tables give the clock arrival at each group of pins, first on route 11
(Cluster route 4, ``make cluster-clock-arrivals`` on the parasitics of its
sign-off run) and then on the ECO'd cluster that the chip receives (Cluster
ECO 3, ``make eco-cluster-clock-arrivals`` on the parasitics of its sign-off
run). Each cell holds the mean and, in brackets, the earliest and the latest
pin.

.. list-table:: Clock arrival from the pins on route 11 (ps)
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - From the pin to
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``, spine registers
     - 4,841
     - 491.0 (477.4 to 514.8)
     - 370.5 (362.1 to 386.2)
     - 302.1 (292.9 to 314.0)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 482.9 (420.7 to 514.8)
     - 363.8 (317.2 to 386.2)
     - 295.4 (258.1 to 314.0)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 493.2 (485.7 to 497.8)
     - 373.4 (367.0 to 377.5)
     - 304.5 (299.0 to 308.3)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 490.6 (485.6 to 499.3)
     - 369.1 (364.4 to 377.5)
     - 300.6 (295.1 to 308.3)
   * - ``clk``, register files
     - 48
     - 484.6 (420.7 to 505.9)
     - 365.7 (317.2 to 381.5)
     - 297.7 (258.1 to 310.4)
   * - ``clk``, the four engine clock pins
     - 4
     - 199.0 (180.7 to 218.0)
     - 156.1 (140.6 to 172.3)
     - 131.8 (118.1 to 146.0)
   * - ``aclk``, its registers
     - 187
     - 536.7 (530.8 to 545.1)
     - 391.9 (387.9 to 398.1)
     - 307.2 (303.5 to 312.0)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 533.0 (483.3 to 545.1)
     - 389.4 (354.2 to 398.1)
     - 305.3 (278.1 to 312.0)

.. list-table:: Clock arrival from the pins after the kit update ECO (ps)
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - From the pin to
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``, spine registers
     - 4,841
     - 506.2 (492.4 to 529.6)
     - 381.7 (372.5 to 397.3)
     - 311.2 (301.1 to 323.1)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 497.2 (434.2 to 529.6)
     - 374.3 (327.2 to 397.3)
     - 303.9 (266.2 to 323.1)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 508.0 (500.3 to 512.9)
     - 384.3 (377.8 to 388.7)
     - 313.4 (307.7 to 317.4)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 505.9 (500.3 to 515.6)
     - 380.4 (375.7 to 388.7)
     - 309.7 (304.2 to 317.4)
   * - ``clk``, register files
     - 48
     - 499.1 (434.2 to 520.9)
     - 376.4 (327.2 to 392.5)
     - 306.4 (266.2 to 319.3)
   * - ``clk``, the four engine clock pins
     - 4
     - 206.4 (187.1 to 226.5)
     - 161.8 (145.4 to 178.9)
     - 136.5 (122.2 to 151.5)
   * - ``aclk``, its registers
     - 187
     - 543.0 (537.5 to 551.2)
     - 396.4 (392.3 to 402.3)
     - 310.6 (306.9 to 315.3)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 539.3 (489.2 to 551.2)
     - 393.8 (358.4 to 402.3)
     - 308.7 (281.4 to 315.3)

The ECO keeps the clock trees in place. Read with the updated extraction
rules, the ``clk`` spine registers arrive 15.2, 11.2 and 9.1 ps later than
at base at SS, TT and FF, and the ``aclk`` registers 6.3, 4.5 and 3.4 ps
later. The ``aclk`` registers then arrive 0.6 ps before the spine's mean at
the fast corner, where at base they came 5 ps after it, and 37 ps after it at
the slow corner. Sign-off's hold still passes on the ECO'd cluster, at
+5.2 ps at the fast corner (Cluster ECO 3).

The earliest pins of the ``hdr_`` and register file rows are the FIFO files'
write clocks, which come ahead of the spine for hold. The engine row ends at
the engines' clock pins, and each engine's own tree adds a mean of 244.4,
175.8 and 137.8 ps to its port registers at SS, TT and FF (Base 2). The
``aclk`` registers arrive 5 ps after the spine's at the fast corner and 46 ps
after them at the slow one on route 11. Clock slew at the registers is
49.7 ps at the typical corner on route 11 (Cluster route 4) and 52.3 ps after
the ECO (Cluster ECO 3), against a limit of 60 ps.

The script reads each pin's late arrival. Sign-off's own means over the
port registers read about 6% lower at every corner: 458.0, 346.1 and 282.8 ps
for ``clk`` and 500.6, 366.5 and 288.0 ps for ``aclk`` at SS, TT and FF
(Cluster route 4). After the ECO they read 472.5, 356.8 and 291.4 ps for
``clk`` and 506.7, 370.8 and 291.3 ps for ``aclk`` (Cluster ECO 3). The
hand-off Liberty views carry the tree's delay on ``clk`` and ``aclk`` as
their minimum and maximum clock tree paths.

The port budgets count from the mean arrival at the port registers, both for
the outside maximum and for the 0 ps minimum. The chip's tree must therefore
clock its own registers on each interface (the ingress buffer, the
match-action stage and the AXI4-Lite master) at the same time as the
cluster's port registers, at every corner. A chip register clocked later than
that takes the difference out of the outside budget, and one clocked earlier
must cover the difference with its own hold margin.

Crossing margins
~~~~~~~~~~~~~~~~

Flat timing across both levels reports the least slack of the paths captured
in each clock group, which includes the crossings between ``clk`` and
``aclk`` but does not single them out. It is one of the own checks, run on
route 11 and on the ECO'd levels in the working tree (Release 2).

==================================  ===========  ===========  ==========
Figure, ``func`` mode               Route 11     ECO          Run record
==================================  ===========  ===========  ==========
Hold, ``clk`` group, fast corner    +5.4 ps      +5.3 ps      Release 2
Hold, ``aclk`` group, fast corner   +9.2 ps      +10.5 ps     Release 2
Setup, ``clk`` group, slow corner   +60.1 ps     +59.4 ps     Release 2
Setup, ``aclk`` group, slow corner  +269.3 ps    +233.1 ps    Release 2
==================================  ===========  ===========  ==========

The hold slack of the crossing paths alone, in each direction and at each
corner, is not measured, because flat timing reports by capture group only.

Resets
------

Both resets are synchronous, active low and registered at their pins. The
core reset reaches every ``clk`` register of the spine and of the engines on
the fourth ``clk`` edge after the edge that samples ``rst_n`` low.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 8 14 66

   * - Reset
     - Clock
     - Minimum low
     - Alone, at the ports
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - ``hdr_ready`` and ``phv_valid`` are low from the fifth rising edge at
       which ``rst_n`` is low, counted from the first, until after it rises. A
       PHV may still transfer in the four cycles before. After release,
       ``hdr_ready`` is high within 16 cycles and the next header starts a new
       sequence. Packets in flight are lost, and the tables keep their
       contents. While the core is in reset the slave holds
       ``s_axi_awready`` and ``s_axi_arready`` low and finishes any access
       already taken, and a table command that not every engine took ends
       with TBL_ABORTED set.
   * - ``aresetn``
     - ``aclk``
     - 2 ``aclk`` cycles
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low after the first ``aclk``
       edge that samples ``aresetn`` low. The TBL registers and TBL_ABORTED
       clear. A table command already copied into ``clk`` finishes in the
       engines, and parsing goes on. An access offered in the first ``aclk``
       cycle after release is answered correctly, though its ready may wait.

A shorter pulse is outside the specification. With both resets low the
cluster shows both effects.

Power
-----

The cluster has two rails, ``VDD`` at 0.7 V at the typical corner and
``VSS``. Their pins are the M9 straps of the cluster's mesh, 57 for each
net. The grid runs M1 and M2 rails, M5, M6 and M7 straps, and horizontal M8
and vertical M9 straps of 1.6 um in pairs every 5.2 um.

Bumps
~~~~~

Sign-off feeds the grid at the bumps. Each rail has its bumps on a 40 um grid
centred on the die, with 16 um pads, and the ``VSS`` grid is offset by half a
pitch in x and y. Each bump feeds every M9 strap of its net under its pad, at
points 4 um apart along the strap. The table is generated from the
floorplan's database by the cluster flow's bump script (``make
cluster-bumps``), and ``make cluster-check-bumps`` fails when the committed
copy differs. The ECO keeps the base floorplan and reads the same table.

=========  ======  ===========
Rail       Bumps   Feed points
=========  ======  ===========
``VDD``    120     1,800
``VSS``    98      1,540
=========  ======  ===========

The chip's bumps must stand on this grid. The drop below counts from ideal
sources at these points, so it leaves out the bumps, the package and the
chip's own supply, which the chip's budget must hold.

IR drop
~~~~~~~

The static drop on each rail is held within 3% of the supply, split between
the levels. An engine cell sees the cluster grid's drop over the engine plus
the engine's own.

=========  ============  =========================================  ===================  ===============================
Level      Share         Base                                       ECO                  Run record
=========  ============  =========================================  ===================  ===============================
Cluster    2.4%          ``VDD`` 2.23% (est.)                       2.15% (est.)         Cluster route 4, Cluster ECO 3
Engine     0.6%          0.43% (est.)                               0.44% (est.)         Base 2
=========  ============  =========================================  ===================  ===============================

On route 11 the worst ``VDD`` drop is 15.6 mV (Cluster route 4), and the
ECO'd cluster's worst drop is 15.0 mV (Cluster ECO 3). The place
and the ``VSS`` drop were read on route 9 only, where the worst ``VDD`` drop
lay over engine SE and the worst ``VSS`` drop was 15.0 mV (2.15%, est.) at a
FIFO register file (Base 2).

Power at the workload and at idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload is the seven-state sustained workload of the testbench at
606.0 Mpps. Sign-off counts each engine at the power of its own run and each
register file with the 2.0 mW that the specification adds to it. The idle
figures are standard cells alone, from the final netlists at the typical
corner with the slow corner's parasitics, from the own checks of route 11
and of the ECO'd levels (Release 2).

.. list-table:: Power
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - Base
     - ECO
     - Run record
   * - Cluster at the workload, macros and engines in
     - 539.26 mW (est.)
     - 544.29 mW (est.)
     - Cluster route 4, Cluster ECO 3
   * - Macros, the engines included
     - 531.3 mW (est.)
     - 535.8 mW (est.)
     - Cluster route 4, Cluster ECO 3
   * - Leakage in that figure
     - 3.26 mW
     - 3.28 mW
     - Cluster route 4, Cluster ECO 3
   * - One engine at the workload
     - 85.66 mW (est.)
     - 86.78 mW (est.)
     - Base 2, Engine ECO 1
   * - Standard cells at the workload, four engines and spine
     - 42.640 and 14.440 mW
     - 52.970 and 15.410 mW
     - Release 2
   * - Standard cells at idle, four engines and spine
     - 0.308 and 2.729 mW
     - 0.346 and 2.779 mW
     - Release 2
   * - Idle share, whole design (limit 15%)
     - 5.3%
     - 4.6%
     - Release 2
   * - Idle share, the engines
     - 0.7%
     - 0.7%
     - Release 2
   * - Idle share, spine alone
     - 18.9%
     - 18.0%
     - Release 2
   * - Macros at idle
     - not measured
     - not measured
     -

Sign-off counts each engine at the power of the engine's own run, 85.66 mW
at base and 86.78 mW after the ECO. The ECO'd cluster's first whole run gave
197.16 mW, because the engine ECO's own run had not yet judged the engine GDS
in use, so the engines' power was left out. The figure above is from the run
that followed the engine ECO's sign-off on that GDS (Release 2); the macro
figure is that total less the standard cells.

The idle check reports the engines and the whole design. The spine's figures
are the difference, and the macros are not measured at idle because the check
counts standard cells only. At idle the engines' root clock gates are closed,
while the spine's clock tree, the AXI4-Lite port and the counters keep
running, which is why the spine alone idles above 15%. The check judges the
whole design, as the specification states the figure.

Scan
----

Scan is full and synchronous, with chains by clock domain and none crossing
between ``clk`` and ``aclk``. The kit's scan flop has only QN, so a chain of
odd length shows its bit inverted at ``scan_out``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 22 8 8 30 16

   * - Scan bits
     - Flops of
     - Clock
     - Chains
     - Flops a chain
     - Run record
   * - 7:0
     - engine SW
     - ``clk``
     - 8
     - seven of 756 and one of 752
     - Scan shift through every chain
   * - 15:8
     - engine NW
     - ``clk``
     - 8
     - as SW
     - Scan shift through every chain
   * - 23:16
     - engine SE
     - ``clk``
     - 8
     - as SW
     - Scan shift through every chain
   * - 31:24
     - engine NE
     - ``clk``
     - 8
     - as SW
     - Scan shift through every chain
   * - 38:32
     - spine
     - ``clk``
     - 7
     - six of 689 and one of 683, each inverting
     - chain file of route 9, Base 2
   * - 39
     - AXI4-Lite slave and registers
     - ``aclk``
     - 1
     - 187, inverting
     - chain file of route 9, Base 2

Each engine holds 6,044 scan flops and the spine's eight chains 5,004 on
route 9. Route 11 changes the flow only from the clock tree on and keeps the
same chains (Cluster route 4). The longest chain is 756 flops, so a load
takes 756 shift cycles, 7.56 us at 10 ns. The flow writes each chain's
length, order and parity into its chain file for the tester.

In the ``shift`` mode ``scan_en`` is 1, both clocks run in phase at 10 ns,
and every clock gate is held open through its test enable. In ``func``
``scan_en`` is 0. Sign-off holds ``scan_en`` by case analysis in both modes,
so it times no path from it. The layout flow times ``scan_en`` as settled at
the mean clock arrival, 0 ps outside at the functional period, and gives it
one buffer tree to the four engines and another to the spine. The tester must
therefore let ``scan_en`` settle between the last shift and the capture, and
that path is not judged by sign-off.

The engine's abstract and timing model
--------------------------------------

The cluster sees each engine through views written from the engine's final
database by ``make views``, and the ECO'd engine through ``make eco-views``.
Each Liberty view is written in a session that holds one corner alone (slow,
typical or fast) with that corner's SPEF and the engine's constraints without
the driving cell, with the clock propagated and no source latency. With
several corners in one session every view would take the slow corner's
clock-to-output and hide hold at the top, and a driving cell would be counted
into every arc. The abstract LEF is written in the slow session with every
occupied layer blocked whole. The ECO kept the outline, pins and blockages, so
its LEF is the same as the base's.

=============================  =================================================================
View holds                     Contents
=============================  =================================================================
Outline and pins               142.128 x 211.680 um, signal pins on M3 and M5 on the edge that faces the spine, ``VDD`` and ``VSS`` on M6
Blockages                      M1 to M6 over the whole outline
Input checks                   setup and hold against the rising edge of ``clk`` at every input
Output arcs                    clock to output at every output, late and early
Clock pin                      minimum period, minimum pulse width, and the minimum and maximum clock tree paths that the cluster's tree is balanced against
Electrical                     pin capacitance, and maximum transition and capacitance
=============================  =================================================================

The views leave out the paths inside the engine, any power or leakage (sign-off
counts each engine at the power of its own run instead), crosstalk, and any
path from a port to a port, of which the engine has none because every port
but ``phv_ready`` is registered at its pin. The kit has one extraction model,
so the three SPEF files carry the same RC and the corners differ only in the
cells. The engine's ports do not reach its macros in one cycle, so no arc
rests on the macros' typical-only view, but every slack inside the engine on a
macro path does. Sign-off does not compare the views with the layout, and
flat timing across both levels is the final judge of the boundary.

``phv_valid`` leaves 335, 243 and 192 ps after ``clk`` at the slow, typical
and fast corners in the base views (Engine final 1). In the ECO'd views it
leaves 352 ps after ``clk`` at the slow corner and 201 ps at the fast one
(Kit update ECO of the parse engine, Hand-off views).

The kit update
--------------

After base closure the kit was updated in two ways. Every cell below x1 drive
is barred in every Vt (61 functions in four Vt, and FILLERxp5), and the unit
capacitance of M1 to M7 rises 8% in the layer RC and in the extraction rules.
M1 has only a token capacitance in the layer RC, so on M1 the update acts
through extraction alone. Both levels take the update as an ECO on a copy of
their frozen routed databases, keeping the outline, macros, pins, clock
trees, and the registers, clock gates and port buffers in their sites. The
RTL does not change, and the base's synthesized netlist stays the reference
for equivalence.

The engine held 10,810 xp cells. 9,089 were swapped in place for a twin of x1
drive or more and 1,721 rebuilt into 3,831 cells by a remap table proven
against the kit's functions. The swapped cells were legalized with every
unchanged cell locked, slew, load, setup and hold were repaired on the global
routes of the changed nets, the rows were refilled with no one-site gap, and
the changed nets were routed again. A second round repaired on the extracted
wires. The capacitance alone cost the base 5.5 ps of setup in the flow, and
the ECO as a whole cost 15.5 ps at sign-off and 522.3 um2 of cell area. The
ECO'd engine passes sign-off with 29 checks, run again from the base with
the mended ECO script (Base 2).

The cluster's ECO is taken on route 11 with the ECO'd engine in place
(Cluster ECO 3). On route 9 it did not route in five tries, because route 9
left most xp cells no free site to grow into, so the legalization moved
cells up to 35.9 um out of a crowded channel of the spine and the router
stalled there (Cluster ECO 2). Route 11 therefore keeps one free site on
each side of every cell from the clock tree on, which gives 4,067 of its
4,943 xp cells room to grow in place, against 1,646 of 4,933 on route 9
(Cluster route 4).

Read with the updated rules, route 11 starts at +26.5 ps of setup at the
slow corner and +5.3 ps of hold at the fast one. The ECO replaced all 4,943
xp cells, 4,497 swapped in place and 446 rebuilt from 950 cells, and its
legalization moved no cell more than 5.6 um. The first route of the changed
nets closed with no violation. Three repair rounds on the extracted wires
follow, each on the nets over 304 ps of slew (5% under the 320 ps limit),
and a round that leaves setup worse is followed by another. The first round
ends at +36.8 ps of setup, the second left one path at -16.7 ps, and the
third mended it. The ECO ends at +36.7 ps of setup and +5.3 ps of hold,
with no pin over the slew or load limits. With the aim at 15% under the
limit the first round's buffers made a net route round a register file
column, and the later rounds' buffers did not help that path (Cluster
ECO 3).

The ECO'd cluster's whole sign-off run (working tree, on the ECO of commit
76623c0) passed 29 checks. It failed one, ``levels``, because the working
tree's ECO'd engine GDS had been written again after the engine ECO's own
run judged it. In a fresh clone the same layout passed 30 checks,
``levels`` included, and failed only ``record``, whose rows were committed
later. After the engine ECO was signed off again on the working tree's GDS,
the release run of the ECO'd cluster gave SIGNOFF PASS with 31 checks (Release 2).

.. list-table:: Engine, base against ECO
   :header-rows: 1
   :widths: 36 16 16 32

   * - Figure
     - Base
     - ECO
     - Run record
   * - Placed cells
     - 24,012
     - 26,201
     - Engine final 1, Engine ECO 1
   * - Cell area
     - 3,639.3 um2
     - 4,161.6 um2
     - Base 2, Engine ECO 1
   * - Setup WNS and TNS, SS
     - +74.8 ps, 0
     - +59.3 ps, 0
     - Base 2
   * - Hold WNS and TNS, FF
     - +8.9 ps, 0
     - +10.3 ps, 0
     - Base 2
   * - Power at the workload
     - 85.66 mW (est.)
     - 86.78 mW (est.)
     - Base 2, Engine ECO 1
   * - IR drop, ``VDD``
     - 0.43% (est.)
     - 0.44% (est.)
     - Base 2
   * - SLVT share of cells (limit 35%)
     - 0.6%
     - 0.9%
     - Base 2, Release 1
   * - xp cells
     - 10,810
     - 0
     - Engine ECO 1, Base 2

.. list-table:: Cluster, base against ECO
   :header-rows: 1
   :widths: 36 16 16 32

   * - Figure
     - Base
     - ECO
     - Run record
   * - Placed cells
     - 34,927
     - 35,509
     - Cluster route 4, Cluster ECO 3
   * - Cell area
     - 4,696.8 um2
     - 4,999.98 um2
     - Cluster route 4, Cluster ECO 3
   * - Setup WNS and TNS, SS
     - +57.5 ps, 0
     - +56.2 ps, 0
     - Cluster route 4, Cluster ECO 3
   * - Hold WNS and TNS, FF
     - +5.3 ps, 0
     - +5.2 ps, 0
     - Cluster route 4, Cluster ECO 3
   * - Power at the workload
     - 539.26 mW (est.)
     - 544.29 mW (est.)
     - Cluster route 4, Cluster ECO 3
   * - IR drop
     - 2.23% (est.)
     - 2.15% (est.)
     - Cluster route 4, Cluster ECO 3
   * - SLVT share of cells (limit 35%)
     - 18.3%
     - 19.5%
     - Release 2
   * - Pins over the 320 ps slew limit, SS
     - 0
     - 0
     - Cluster route 4, Cluster ECO 3
   * - xp cells
     - 4,943
     - 0
     - Cluster route 4, Cluster ECO 3
   * - Flat timing, ``clk`` setup SS and hold FF
     - +60.1 ps, +5.4 ps
     - +59.4 ps, +5.3 ps
     - Release 2

Both ECOs keep their frozen items in sign-off (Engine ECO 1, Cluster ECO 3).
The engine's table of frozen items counted 2,833 cells added, 644 removed, 10,628
resized, 6,890 moved and 18,185 nets rerouted in the engine (Engine ECO 1).

Not run and not checked
-----------------------

* The scan test simulates shift only, not capture. The ``scan_en`` path from
  shift to capture is timed by the layout flow alone.
* The check of outputs after reset judges control outputs only, not
  ``phv_data`` or ``s_axi_rdata``.
* Idle power is from a zero-delay simulation, so glitches are not counted,
  and covers standard cells only.
* The macros have a typical view only. Every slack on a macro path, and the
  power and drop at the macros, are estimates.
* LVS on this kit holds each cell's layout to its library's and traces the
  metal and vias to every pin, supplies included. It extracts no devices. The
  kit ships no layout for the SRAM and register-file macros, so they are
  black boxes in the GDS, checked at their pins only.
* DRC uses the layout flow's deck, since the kit has no sign-off deck, and
  counts only the rules that stock blocks do not break. The kit has no
  antenna rules, so antennas are not checked.
* Counted from the mean clock arrival over the registers of both levels, flat
  timing read hold at the input ports as -29.7 ps at the slow corner and
  -14.8 ps at the fast one on route 11, and -33.4 and -15.8 ps on the ECO'd
  levels, and reported it apart without judging it (Release 2). Each level's own sign-off, which counts from its own
  registers, passes them.
* The hold margin of the ``clk`` and ``aclk`` crossings alone is not
  measured.
* The own checks ran in the working tree, on layouts that a fresh clone
  rebuilt byte for byte, and not in the fresh clone itself (Release 2).

Open items
~~~~~~~~~~

These stand in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - ``size_estimate``
     - 130,975 placed cells in all (4 x 24,012 + 34,927 on route 11) against
       the specification's about 108,000. The engines meet their estimate of
       24,000, and the cluster's logic and registers (13,361 cells) are near
       its 12,000. The rest is the cluster's slew and timing buffers (11,621)
       and hold padding (7,640, of which some 1,450 come with the free sites
       kept for the kit update ECO). The plan's estimate is corrected to
       24,000 an engine and 35,000 for the cluster (Cluster route 4).
       After the kit update ECO the design holds 140,313 cells
       (4 x 26,201 + 35,509, Engine ECO 1 and Cluster ECO 3).
   * - ``engine_phv_read_ahead``
     - The engine's PHV banks read a PHV's first quarter ahead and rely on
       the register files holding it until the transfer. With read data
       unknown after an edge without a read, header 1's PHV of the idle run
       leaves with words 0 to 2 unknown (Design review, row C4). No RTL
       change was made after the freeze, and no run covers it.

Hand-off views
--------------

``make handoff`` builds both levels and their kit update ECOs from a clean
checkout and gathers the views of the ECO'd databases in
``build/handoff/prs_cluster`` and ``build/handoff/prs_engine``, with
``make handoff-views`` doing the copying. Each view is written by the target
named below, into the level's ECO build folder. The engine's LEF and Liberty
are the ones that the cluster's ECO reads. Every Liberty view is written in a
session of its own with one corner loaded, from a copy of the SDC without
``set_driving_cell``. ``make handoff-read`` then reads the cluster's LEF and
Liberty back with the timer and the placer.

``make handoff`` writes every view below from the ECO'd databases. It ran
in a fresh clone, where the cluster's LEF and Liberty read back at all three
corners with 1,759 pins, 2 clocks, 638 setup checks and 1,117
clock-to-output arcs, and the placer placed one instance in a die
(Release 2).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - View
     - What it holds
     - Written by
   * - ``prs_cluster.gds``
     - Layout of the ECO'd cluster, with the ECO'd engine's GDS merged in
     - ``make eco-cluster-views``
   * - ``prs_cluster.v``
     - Routed netlist of the ECO'd cluster, the four engines as ``prs_engine`` instances
     - ``make eco-cluster-views``
   * - ``prs_cluster.lef``
     - Abstract: outline, pins and obstructions
     - ``make eco-cluster-views``
   * - ``prs_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF
     - ``make eco-cluster-views``
   * - ``prs_cluster_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted with the kit update's rules, one file a corner
     - ``make eco-cluster-views``
   * - ``prs_cluster_func.sdc``, ``_shift.sdc``
     - Constraints of the functional and shift modes, port budgets at the tree's mean arrival
     - ``make eco-cluster-views``
   * - ``prs_engine.gds``
     - Layout of the ECO'd engine
     - ``make eco-views``
   * - ``prs_engine.v``
     - Routed netlist of the ECO'd engine
     - ``make eco-views``
   * - ``prs_engine.lef``
     - Abstract: outline, pins and obstructions
     - ``make eco-views``
   * - ``prs_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF
     - ``make eco-views``
   * - ``prs_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted with the kit update's rules, one file a corner
     - ``make eco-views``
   * - ``prs_engine_func.sdc``, ``_shift.sdc``
     - Constraints of the functional and shift modes
     - ``make eco-views``
