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
record's title. The cluster's figures are those of route 24, the base of
Base 4. Route 24 keeps the RTL, outline, floorplan, pins and macros of
route 15 (Base 3), whose outline, floorplan and pins are those of route 11
(Cluster route 4). The legalizations still keep one free site beside every
cell from the clock tree on, so that the wider x1 cells of the kit update
ECO can grow in place. The netlist differs from route 15's only in buffers,
sizes, Vt and scan order, because the hold padding and repeaters were cut at
their causes. Its sign-off run passed 29 checks, with ``levels`` checked
against the Base 4 engine's run (Base 4). A figure that was not measured for
release 1.1 says so and names the older run it comes from.

The chip receives the ECO'd cluster of Kit update 5, the kit update taken on
route 24 with the ECO'd engine in place. It replaced all 4,473 xp cells and
gave SIGNOFF PASS with 30 checks, at +61.3 ps of setup at the slow corner and
+3.1 ps of hold at the fast one. The release runs are in Release 4. Where the
ECO'd cluster's figures exist, the tables give them beside the base's.
Figures marked (est.) rest on the macros, which have a typical view only.

The hand-off state stays release 1.1 (commit a3a40b5). Release 1.2, a
metal-only ECO that takes a spec revision on spare gates, is not cut,
because the engine's metal ECO misses setup at SS (Metal ECO 1). The bases
now carry spare gates (Base 5), and these change none of the ports, pins,
outlines or budgets described here.

Pins
----

The pin places are those of route 11 (Cluster route 4), which route 24 keeps
(Base 4). Route 11 has the pins of route 9, which kept route 8's pins except
``phv_ready`` and moved that one to the east edge between the two groups of
PHV ports (Cluster route 3). The kit update ECO keeps every port, pin and pin
order, and sign-off's frozen check holds it to them on route 24 (Kit
update 5). Positions are pin centres, from the die's lower left corner.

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
loses only their spread around the mean. The cluster's port skew and clock
skew were not measured for release 1.1. On route 15 sign-off measured
25.6 ps of ``clk`` port skew at the slow corner and 38.9 ps of clock skew
(Base 3), and after the kit update ECO 25.0 ps and 38.7 ps (Kit update 4).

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
``aclk`` tree is delayed at its root so that its registers arrive 25 ps after
the table copy registers that take their data, at the fast corner. The
cluster is timed with both pin edges exactly aligned, so any skew that the
chip leaves between the two pins comes out of the crossing paths' margins. In
the ``shift`` mode both clocks run in phase at 10 ns from the tester.

The register files' clocks are also placed for hold. Each file has a read and
a write clock buffer. The FIFO files' write data come from the ``hdr_``
ports, whose hold budget counts from the spine's mean, so each FIFO file's
write buffer gets a feeder of its own at a tree net that arrives well before
an aim 60 ps ahead of the spine's mean at the fast corner, and delay buffers
beside the file make up the rest, until the file is also within 80 ps of the
spine's mean at the slow corner. The FIFO's write enable comes from the
``hdr_`` ports through logic, and an earlier write clock at the slow corner
takes its setup: with the files 108 to 137 ps ahead there, the kit update
ECO missed it by 1.7 ps (Base 4, route 22). On Base 4 the eight FIFO files
land 22 to 34 ps ahead of the spine's mean at the fast corner and 57 to
78 ps ahead at the slow one (the clock tree stage's log). The reorder files' write data are the PHV returns
from the engines, whose setup at the slow corner has no room for an early
clock, so the reorder files stay on the leaves of the register tree. Timing
repair pads only the ends that miss hold, and the hold buffers that the
global route stage's repair put in beyond what the loads need are taken out
again (Base 4). The free site that the clock tree and global route
legalizations keep on each side of every cell for the kit update ECO stays.

On route 15 (Base 3) the FIFO files' write clocks were fed from the tree net
nearest an aim 40 ps ahead, landed 13 to 39 ps after it, and their write data
took 3,310 hold buffers. The PHV returns took 4,459, put in by the global
route stage's repair while it took turns with setup repair, though 1,074 of
their 1,109 bits met hold at sign-off without any (Trace 1). On route 24 the
FIFO files' write data take 1,900 hold buffers and the PHV returns 107
(Base 4).

Insertion delay
~~~~~~~~~~~~~~~

The tables give the clock arrival at each group of pins, first on route 24
(Base 4, ``make cluster-clock-arrivals`` on the parasitics of its sign-off
run) and then on the ECO'd cluster that the chip receives (Kit update 5,
``make eco-cluster-clock-arrivals`` on the parasitics of its sign-off run).
The script takes the constraints' 5% derates off and reads each pin's late
arrival, so the figures are the tree's own. Each cell holds the mean and, in
brackets, the earliest and the latest pin.

.. list-table:: Clock arrival from the pins on route 24 (ps)
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - From the pin to
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``, spine registers
     - 4,841
     - 439.4 (428.6 to 454.8)
     - 318.4 (307.1 to 333.9)
     - 250.4 (238.0 to 266.1)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 439.1 (344.8 to 453.2)
     - 318.4 (251.7 to 328.8)
     - 250.5 (199.2 to 258.7)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 432.4 (429.4 to 433.7)
     - 313.4 (308.1 to 314.7)
     - 245.7 (239.8 to 247.4)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 438.6 (428.8 to 454.8)
     - 317.9 (308.6 to 333.9)
     - 250.3 (241.3 to 266.1)
   * - ``clk``, register files
     - 48
     - 426.1 (344.8 to 451.5)
     - 309.2 (251.7 to 329.6)
     - 242.8 (199.2 to 261.2)
   * - ``clk``, the four engine clock pins
     - 4
     - 161.9 (159.7 to 163.7)
     - 124.0 (121.2 to 126.9)
     - 102.8 (99.7 to 106.6)
   * - ``aclk``, its registers
     - 187
     - 488.1 (484.6 to 492.3)
     - 356.9 (355.5 to 359.3)
     - 280.0 (278.5 to 281.5)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 484.7 (431.0 to 492.3)
     - 354.6 (316.7 to 359.3)
     - 278.3 (249.2 to 281.5)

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
     - 449.4 (437.5 to 466.1)
     - 324.9 (313.4 to 341.5)
     - 255.3 (242.2 to 271.9)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 447.7 (352.1 to 462.4)
     - 324.1 (256.4 to 334.8)
     - 254.6 (202.8 to 263.2)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 441.8 (439.5 to 443.6)
     - 319.3 (314.7 to 320.5)
     - 250.1 (244.7 to 251.7)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 449.0 (439.0 to 466.1)
     - 324.7 (315.1 to 341.5)
     - 255.4 (246.1 to 271.9)
   * - ``clk``, register files
     - 48
     - 435.1 (352.1 to 460.8)
     - 314.9 (256.4 to 335.7)
     - 247.1 (202.8 to 265.9)
   * - ``clk``, the four engine clock pins
     - 4
     - 167.0 (164.7 to 169.0)
     - 127.9 (125.0 to 130.9)
     - 106.1 (102.9 to 110.0)
   * - ``aclk``, its registers
     - 187
     - 493.3 (490.1 to 497.8)
     - 360.6 (359.3 to 363.2)
     - 283.0 (281.5 to 284.5)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 489.9 (435.8 to 497.8)
     - 358.3 (320.1 to 363.2)
     - 281.2 (251.9 to 284.5)

The ECO keeps the clock trees in place. Read with the updated extraction
rules, the ``clk`` spine registers arrive 10.0, 6.5 and 4.9 ps later than at
base at SS, TT and FF, and the ``aclk`` registers 5.2, 3.7 and 3.0 ps later.
On route 24 the ``aclk`` registers arrive 29.6 ps after the spine's mean at
the fast corner and 48.7 ps after it at the slow one, for the table copy's
hold. After the ECO they arrive 27.7 ps and 43.9 ps after it. Sign-off's
hold passes on both, at +1.7 ps on route 24 (Base 4) and +3.1 ps after the
ECO (Kit update 5) at the fast corner.

The earliest pins of the ``hdr_`` and register file rows are the FIFO files'
write clocks, which come ahead of the spine for hold. The engine row ends at
the engines' clock pins. Behind each pin, the engine's own sign-off puts the
mean arrival at its 1,741 port registers at 256.2, 185.3 and 145.8 ps at SS,
TT and FF (Base 3), and at 260.8, 188.5 and 148.2 ps after the ECO (Kit
update 4). These means were not measured for release 1.1. Clock slew at the
registers is 43.4 ps at the typical corner on route 24 (Base 4) and 44.4 ps
after the ECO (Kit update 5), against a limit of 60 ps.

Sign-off's clock check takes its own means over the port registers of each
clock. They were not measured for release 1.1, so the table gives those of
release 1.0.

.. list-table:: Sign-off's mean clock arrival at the port registers (ps)
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Clock
     - SS
     - TT
     - FF
     - Run record
   * - ``clk``, route 15
     - 441.9
     - 332.6
     - 271.4
     - Base 3
   * - ``aclk``, route 15
     - 459.7
     - 337.7
     - 266.7
     - Base 3
   * - ``clk``, after the ECO
     - 453.7
     - 341.2
     - 278.3
     - Kit update 4
   * - ``aclk``, after the ECO
     - 464.8
     - 341.3
     - 269.5
     - Kit update 4

The script used to read its means about 6% above sign-off's. The cause was
the constraints' 5% late derate, which the script applied to every cell and
net of the tree, and the script now takes the derates off (commit 53044a8).
Without them its ``aclk`` means, over the same 187 registers as sign-off's,
sit about 2% above sign-off's at every corner, for example 469.7 against
459.7 ps at SS on route 15. A probe on route 11 at SS found sign-off's mean
(500.6 ps) between the tree's nominal early arrival (489.0 ps) and its late
one (511.1 ps), so a figure of late arrivals reads a little above it. The
2,580 ``clk`` port registers of sign-off are not one of the script's groups,
so the ``clk`` rows are not compared. The hand-off Liberty views carry the
tree's delay on ``clk`` and ``aclk`` as their minimum and maximum clock tree
paths.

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
``aclk`` but does not single them out. It is one of the own checks, run in
the working tree on route 24 (Base 4) and on the ECO'd levels (Kit
update 5).

==================================  ===========  ===========  ====================
Figure, ``func`` mode               Route 24     ECO          Run record
==================================  ===========  ===========  ====================
Hold, ``clk`` group, fast corner    +4.1 ps      +5.6 ps      Base 4, Kit update 5
Hold, ``aclk`` group, fast corner   +11.8 ps     +13.1 ps     Base 4, Kit update 5
Setup, ``clk`` group, slow corner   +94.0 ps     +55.9 ps     Base 4, Kit update 5
Setup, ``aclk`` group, slow corner  +278.0 ps    +248.3 ps    Base 4, Kit update 5
==================================  ===========  ===========  ====================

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

=========  ============  ======================  ===================  ====================
Level      Share         Base                    ECO                  Run record
=========  ============  ======================  ===================  ====================
Cluster    2.4%          2.25% (est.)            2.28% (est.)         Base 4, Kit update 5
Engine     0.6%          0.40% (est.)            0.40% (est.)         Base 4, Kit update 5
=========  ============  ======================  ===================  ====================

The drop of each rail and the places of the worst drops were not measured
for release 1.1. On route 15 the worst ``VDD`` drop is 15.8 mV, over engine
SE, and the worst ``VSS`` drop is 15.1 mV (2.15%, est.), at a FIFO register
file (Base 3). After the ECO they are 16.0 mV and 15.1 mV (2.15%, est.) at
the same places (Kit update 4). In the engine the worst drops are 2.61 mV
(0.37%, est.) on ``VDD`` at a PHV bank and 2.78 mV on ``VSS`` at an action
table, the same before and after the ECO (Base 3, Kit update 4).

Power at the workload and at idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload is the seven-state sustained workload of the testbench at
606.0 Mpps. Sign-off counts each engine at the power of its own run and each
register file with the 2.0 mW that the specification adds to it. The macro
figure below is sign-off's total less its standard cells. The idle
figures are standard cells alone, from the final netlists at the typical
corner with the slow corner's parasitics, from the own checks of route 24
(Base 4) and of the ECO'd levels (Kit update 5).

.. list-table:: Power
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - Base
     - ECO
     - Run record
   * - Cluster at the workload, macros and engines in
     - 542.97 mW (est.)
     - 548.20 mW (est.)
     - Base 4, Kit update 5
   * - Macros, the engines included
     - 535.22 mW (est.)
     - 540.11 mW (est.)
     - Base 4, Kit update 5
   * - Spine's standard cells (clock, sequential, combinational)
     - 7.75 mW (2.68, 1.69, 3.38)
     - 8.09 mW (2.72, 1.70, 3.67)
     - Base 4, Kit update 5
   * - Leakage in that figure
     - 3.17 mW
     - 3.17 mW
     - Base 4, Kit update 5
   * - One engine at the workload
     - 86.37 mW (est.)
     - 87.56 mW (est.)
     - Base 4, Kit update 5
   * - One engine's standard cells (clock, sequential, combinational)
     - 6.29 mW (1.49, 3.04, 1.77)
     - 7.39 mW (1.51, 3.14, 2.74)
     - Base 4, Kit update 5
   * - Standard cells at the workload, four engines and spine (own check)
     - 42.150 and 13.190 mW
     - 51.560 and 13.900 mW
     - Base 4, Kit update 5
   * - Standard cells at idle, four engines and spine (own check)
     - 0.297 and 2.817 mW
     - 0.323 and 2.853 mW
     - Base 4, Kit update 5
   * - Idle share, whole design (limit 15%)
     - 5.6%
     - 4.9%
     - Base 4, Kit update 5
   * - Idle share, the engines
     - 0.7%
     - 0.6%
     - Base 4, Kit update 5
   * - Idle share, spine alone
     - 21.4%
     - 20.5%
     - Base 4, Kit update 5
   * - Macros at idle
     - not measured
     - not measured
     -

Sign-off's standard cells at the workload (the third and sixth rows) come
from its own power check; the own check's figures come from the final
netlists at the typical corner with the slow corner's parasitics, so the two
differ. On release 1.0 sign-off gave the spine's standard cells 8.05 mW at
base and 8.52 mW after the ECO, and one engine's 6.35 and 7.48 mW (Base 3,
Kit update 4).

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
     - seven of 756 and one of 750
     - chain file of Base 3
   * - 15:8
     - engine NW
     - ``clk``
     - 8
     - as SW
     - chain file of Base 3
   * - 23:16
     - engine SE
     - ``clk``
     - 8
     - as SW
     - chain file of Base 3
   * - 31:24
     - engine NE
     - ``clk``
     - 8
     - as SW
     - chain file of Base 3
   * - 38:32
     - spine
     - ``clk``
     - 7
     - six of 689 and one of 683, each inverting
     - chain file of route 15, Base 3
   * - 39
     - AXI4-Lite slave and registers
     - ``aclk``
     - 1
     - 187, inverting
     - chain file of route 15, Base 3

Each engine holds 6,042 scan flops and the spine's eight chains 5,004, and
the shift check passes through the engine's 8 chains and the cluster's 40
(29,172 flops) before and after the ECO (Base 4, Kit update 5). The longest
chain is 756 flops, so a load takes 756 shift cycles, 7.56 us at 10 ns. The
flow writes each chain's length, order and parity into its chain file for
the tester. The chain files of Base 4 were not read for release 1.1, so the
lengths in the table are those of Base 3. The order against the tree below
keeps each chain's flops.

Once the clock tree is built, both levels order each chain again against it.
A chain keeps its flops and takes them clock gate by clock gate, the gate
with the latest leaf first, and under each gate leaf net by leaf net, latest
first at the fast corner, with the flops of a leaf in their serpentine order.
A shift path then almost never ends on a flop clocked later than its
launch. On route 15, where the cluster's chains kept their stitch order, the
output stage's chain ran across the two entries' own clock gates and hold
repair padded its shift paths with 973 buffers. On route 24 they take 4
hold buffers (Base 4). The shift wires are about twice as long as in the stitch order
(28.0 mm against 16.0 mm in the cluster and 26.9 mm against 13.0 mm in the
engine, Base 4), and the worst setup on a scan input in the flow stays above
+200 ps at the functional period. The chain files record the new order for
the tester.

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
(Kit update ECO of the parse engine, Hand-off views). These figures were not
read again from the views of Base 3 or Kit update 4, and were not measured
for release 1.1.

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

The engine held 10,868 xp cells. 9,154 were swapped in place for a twin of
x1 drive or more and 1,714 rebuilt into 3,810 cells by a remap table proven
against the kit's functions. The swapped cells were legalized with every
unchanged cell locked, slew, load, setup and hold were repaired on the global
routes of the changed nets, the rows were refilled with no one-site gap, and
the changed nets were routed again. A second round repaired on the extracted
wires. The engine's repairs take the missed-only hold option, as its base
flow does. The flow read +58.9 ps of setup at the start with the updated
rules and +44.1 ps at the end, with +10.1 ps of hold. At sign-off the ECO
cost 33.6 ps of setup, against 21.5 ps on release 1.0 (Kit update 4) and
15.5 ps on the engine before the fix (Base 2), and the cell area rose from
3,582.8 to 4,071.1 um2. The ECO'd engine passes sign-off with 29 checks
(Kit update 5). Its worst paths were not traced for release 1.1. On
release 1.0 they ran from the action tables' read data into the contexts'
decision registers (Kit update 4).

The cluster's ECO is taken on route 24 with the ECO'd engine in place (Kit
update 5). On route 9 it did not route in five tries, because route 9 left
most xp cells no free site to grow into, so the legalization moved cells up
to 35.9 um out of a crowded channel of the spine and the router stalled
there (Cluster ECO 2). Since route 11 the layout therefore keeps one free
site on each side of every cell from the clock tree stage on. How many of
route 24's xp cells had room to grow in place was not counted for
release 1.1. On route 15, 4,709 of the 5,557 had room (Base 3), against
4,067 of 4,943 on route 11 and 1,646 of 4,933 on route 9 (Cluster route 4).

Read with the updated rules, route 24 starts at +74.3 ps of setup and
+8.9 ps of hold in the flow's timing. The ECO replaced all 4,473 xp cells,
4,023 swapped in place and 450 rebuilt into 957 cells. Global route read
+43.9 ps of setup and +8.0 ps of hold, and the first route of the changed
nets +53.8 ps and +8.4 ps. Repair rounds on the extracted wires follow, each
on the nets over 304 ps of slew (5% under the 320 ps limit). The first
rerouted 109 nets and the second 4, and the ECO ends at +53.8 ps of setup
and +8.5 ps of hold (Kit update 5). After its rounds the ECO routes again
alone every net that a round took over five times its pins' span, because
on route 15 a slew buffer's net went 242 um round the register file columns
for 44 um between its pins and left setup at -3.5 ps (Kit update 4). The
engine's ECO does not take this step. The ECO'd cluster's whole sign-off
run passed 30 checks, ``levels`` included (Kit update 5).

The ECO costs the cluster 28.6 ps of setup at sign-off, against 11.9 ps on
route 15 (Kit update 4) and 1.3 ps on route 11. Both ECOs cost more than on
release 1.0 from bases that start with more, and the ECO'd cluster keeps
18.9 ps more setup than release 1.0's (Kit update 5). The cost was not
traced path by path for release 1.1. On route 15 the worst paths were the
reorder files' read enable from the read pointer and the write data behind
the slew buffer chains (Kit update 4).

.. list-table:: Engine, base against ECO
   :header-rows: 1
   :widths: 36 16 16 32

   * - Figure
     - Base
     - ECO
     - Run record
   * - Placed cells
     - 23,146
     - 25,077
     - Base 4, Kit update 5
   * - Cell area
     - 3,582.8 um2
     - 4,071.1 um2
     - Base 4, Kit update 5
   * - Setup WNS and TNS, SS
     - +79.0 ps, 0
     - +45.4 ps, 0
     - Base 4, Kit update 5
   * - Hold WNS and TNS, FF
     - +4.1 ps, 0
     - +5.6 ps, 0
     - Base 4, Kit update 5
   * - Power at the workload
     - 86.37 mW (est.)
     - 87.56 mW (est.)
     - Base 4, Kit update 5
   * - IR drop
     - 0.40% (est.)
     - 0.40% (est.)
     - Base 4, Kit update 5
   * - SLVT share of cells (limit 35%)
     - 0.8%
     - 1.0%
     - Base 4, Kit update 5
   * - xp cells
     - 10,868
     - 0
     - Kit update 5

.. list-table:: Cluster, base against ECO
   :header-rows: 1
   :widths: 36 16 16 32

   * - Figure
     - Base
     - ECO
     - Run record
   * - Placed cells
     - 23,837
     - 24,387
     - Base 4, Kit update 5
   * - Cell area
     - 4,272.3 um2
     - 4,503.8 um2
     - Base 4, Kit update 5
   * - Setup WNS and TNS, SS
     - +89.9 ps, 0
     - +61.3 ps, 0
     - Base 4, Kit update 5
   * - Hold WNS and TNS, FF
     - +1.7 ps, 0
     - +3.1 ps, 0
     - Base 4, Kit update 5
   * - Power at the workload
     - 542.97 mW (est.)
     - 548.20 mW (est.)
     - Base 4, Kit update 5
   * - IR drop
     - 2.25% (est.)
     - 2.28% (est.)
     - Base 4, Kit update 5
   * - SLVT share of cells (limit 35%)
     - 5.4%
     - 5.3%
     - Base 4, Kit update 5
   * - Pins over the 320 ps slew limit, SS
     - not measured (0 on route 15)
     - 0
     - Base 3, Kit update 5
   * - xp cells
     - 4,473
     - 0
     - Kit update 5
   * - Flat timing, ``clk`` setup SS and hold FF
     - +94.0 ps, +4.1 ps
     - +55.9 ps, +5.6 ps
     - Base 4, Kit update 5

Both ECOs keep their frozen items in sign-off. The frozen check finds no
change to the ports, pins, pin order, outline, clock tree or frozen
placement of either level (Kit update 5). The engine's table of frozen items
counted 2,833 cells added, 644 removed, 10,628 resized, 6,890 moved and
18,185 nets rerouted in the engine's first ECO (Engine ECO 1), and was not
counted again.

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
* Flat timing counts the port budgets from the mean over the cluster's own
  registers, as the cluster's sign-off does, and fails a port group below 0.
  On Base 4 the inputs' hold reads +1.9 ps at the fast corner and after the
  ECO +3.1 ps (Kit update 5). On release 1.0 it counted from the mean over
  the registers of both levels, read the inputs' hold as -9.3 ps at the
  slow corner and -12.3 ps at the fast one on route 15 (Base 3), and -16.7
  and -14.8 ps on the ECO'd levels (Kit update 4), and reported it apart
  without judging it. Each level's own sign-off, which counts from its own
  registers, passed them.
* The hold margin of the ``clk`` and ``aclk`` crossings alone is not
  measured. The layout flow pads hold from ``clk`` into ``aclk`` against
  23 ps of uncertainty in place of 8, because its extraction read the
  ``aclk`` tree 8 ps earlier than sign-off did (Base 4, route 23).
* An engine's ``phv_ready`` is the reorder buffer's write grant, which holds
  an engine for three cycles at most. A hold of an engine's ``phv_ready``
  until every context of the engine has finished therefore cannot be made
  from the cluster's ports, and it is not run (Design review, row C4).
* The sign-off runs and own checks that the figures of Base 4 and Kit
  update 5 come from ran in the working tree. ``make signoff`` in a fresh
  clone of a3a40b5 passed every part on the same layouts, byte for byte
  (Release 4).

Open items
~~~~~~~~~~

These stand in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - ``size_estimate``
     - 116,421 placed cells in all at base (4 x 23,146 + 23,837 on route 24,
       Base 4) against the specification's about 108,000. The engines are
       3.6% under their estimate of 24,000, and the cluster's logic and
       registers (13,317 cells) are near its 12,000. The rest is the
       cluster's slew and timing buffers (5,845), mostly repeaters on the
       buses that cross the spine, and hold padding (2,297, of which 1,900
       on the FIFO files' write data). The plan now estimates 24,000 cells
       an engine and 24,000 for the cluster. After the kit update ECO the
       design holds 124,695 cells (4 x 25,077 + 24,387, Kit update 5).
       Release 1.0 held 136,917 and 145,585 (Base 3, Kit update 4).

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

``make handoff`` writes every view below from the ECO'd databases, the
layouts of Kit update 5. It ran in the fresh clone of the release commit
a3a40b5, where the cluster's LEF and Liberty read back at all three corners
with 1,759 pins, 2 clocks, 638 setup checks and 1,117 clock-to-output arcs,
and the placer placed one instance in a die (Release 4).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - View
     - What it holds
     - Written by
   * - ``prs_cluster.gds``
     - Layout of the ECO'd cluster of Kit update 5, with the ECO'd engine's GDS merged in
     - ``make eco-cluster-views``
   * - ``prs_cluster.v``
     - Routed netlist of the ECO'd cluster of Kit update 5, the four engines as ``prs_engine`` instances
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
     - Layout of the ECO'd engine of Kit update 5
     - ``make eco-views``
   * - ``prs_engine.v``
     - Routed netlist of the ECO'd engine of Kit update 5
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
