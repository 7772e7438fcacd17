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

The chip receives release 1.2 (the metal-ECO'd pair of Base 6). Each level
is built three times on the frozen RTL. Base 6 places and routes both levels
with spare gates, and the engine has two spare groups of its own beside its
decision register. Kit update 7 takes the kit update as an ECO on Base 6's
routed databases. Metal ECO 2 then takes the specification's revision
(PAST_HEADER ahead of OUTSIDE_WINDOW in the engine, SLVERR for a write to an
RO register in the cluster) on spare cells alone, on Kit update 7's routed
databases, and its databases are the ones handed off. On Metal ECO 2 the
engine signs off. Its patch was first routed from M1, and the cluster's deck
then found two markers inside engine NW at that patch; routed again from M2
(try 2), the engine signs off again, and the cluster's whole sign-off on it
is part of the clean run (see The metal ECO). Whether release 1.2 is cut depends on a clean ``make signoff`` from a
fresh clone, which has not run yet, and the README carries that verdict.
Release 1.1 (commit a3a40b5, the ECO'd cluster of Kit update 5) stays the
last release signed off from a clean run (Release 4).

Every measured figure below names the run record that it comes from, by the
record's title. The sign-off runs and own checks of Base 6, Kit update 7 and
Metal ECO 2 come from one ``make signoff SIGNOFF_ARGS=--record`` in the
working tree at 31d409d, and the clock arrival, hold buffer and cell count
reports below were run on the same databases. Where a section gives the three
builds side by side, the columns are Base 6, Kit update 7 and Metal ECO 2.
Figures marked (est.) rest on the macros, which have a typical view only. A
figure that was not measured for release 1.2 says so and names the older run
it comes from.

Base 6 keeps the RTL, outlines, pins, macros, constraints and margins of
Base 4 (Base 5, Base 6), whose outline, floorplan and pins are those of
route 11 (Cluster route 4). The legalizations still keep one free site beside
every cell from the clock tree on, so that the wider x1 cells of the kit
update ECO can grow in place. The spares change none of the ports, pins,
outlines or budgets described here.

Pins
----

The pin places are those of route 11 (Cluster route 4), which every later
base keeps. Route 11 has the pins of route 9, which kept route 8's pins except
``phv_ready`` and moved that one to the east edge between the two groups of
PHV ports (Cluster route 3). The kit update ECO and the metal ECO keep every
port, pin and pin order, and sign-off's frozen check holds them to the base
(Kit update 7, Metal ECO 2). Positions are pin centres, from the die's lower
left corner, as read from Base 6's abstract.

=======  ===========================================  =====  ====================  ===================================
Edge     Ports                                        Pins   Layers                Place (um)
=======  ===========================================  =====  ====================  ===================================
West     ``clk``                                      1      M4                    y 294.684, the spine's centre line
West     ``rst_n``, ``hdr_*``                         523    M4 299, M6 224        y 245.2 to 337.0
East     ``phv_*``, lower group                       525    M4 300, M6 225        y 237.8 to 266.6
East     ``phv_ready``                                1      M4                    y 294.780, between the groups
East     ``phv_*``, upper group                       512    M4 293, M6 219        y 323.0 to 351.0
South    ``aclk``, ``aresetn``, ``s_axi_*``           116    M5                    x 143.3 to 155.1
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
loses only their spread around the mean. Sign-off's clock check measures that
spread as port skew, against 5% of the period (47.15 ps for ``clk`` and
94.3 ps for ``aclk``).

==================================  ===========  ============  ===========
Figure at the slow corner           Base 6       Kit update 7  Metal ECO 2
==================================  ===========  ============  ===========
``clk`` port skew                   12.6 ps      14.3 ps       14.3 ps
``aclk`` port skew                  7.7 ps       7.3 ps        7.4 ps
Clock skew                          18.4 ps      20.0 ps       20.0 ps
==================================  ===========  ============  ===========

Kit update 6, the same ECO on Base 5, failed this check with 62.4 ps of
``clk`` port skew, on one leaf net that the ECO's routes had lengthened
(Kit update 6). Kit update 7 did not repeat it, but nothing in the ECO's
method changed to prevent it, so it stays a risk for a later ECO (Kit
update 7).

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
the table copy registers that take their data, at the fast corner. In the
``shift`` mode both clocks run in phase at 10 ns from the tester.

The cluster tolerates a skew of 20 ps between its two clock pins, with the
``aclk`` edge up to 20 ps after the ``clk`` edge or up to 20 ps before it.
Sign-off times that budget as inter-clock uncertainty on every path between
the two clocks, in both directions and both modes, on top of the uncertainty
in the table above (48 ps for setup and 28 ps for hold in all). A late
``aclk`` takes margin from hold into ``aclk`` and from setup out of it, and an
early one from the other two checks. The chip must hold its divider and its
two clock trees to this budget at the cluster's pins, at every corner. The
hand-off timing view is a port model, which holds no path between the
cluster's registers, so the chip's own timing does not see these paths and
cannot check the skew against them. What each direction leaves at the budget
is given under Crossing margins.

The register files' clocks are also placed for hold. Each file has a read and
a write clock buffer. The FIFO files' write data come from the ``hdr_``
ports, whose hold budget counts from the spine's mean, so each FIFO file's
write buffer gets a feeder of its own at a tree net that arrives well before
an aim 60 ps ahead of the spine's mean at the fast corner, and delay buffers
beside the file make up the rest, until the file is also within 80 ps of the
spine's mean at the slow corner. The FIFO's write enable comes from the
``hdr_`` ports through logic, and an earlier write clock at the slow corner
takes its setup. With the files 108 to 137 ps ahead there, the kit update
ECO missed it by 1.7 ps (Base 4, route 22). On Base 6 the eight FIFO files
land 23 to 38 ps ahead of the spine's mean at the fast corner and 56 to 79 ps
ahead at the slow one (the clock tree stage's log).

The reorder files' write data are the PHV returns from the engines, whose
setup at the slow corner leaves no room for an early clock. A reorder file
stays on the leaves of the register tree unless its leaf lands more than
10 ps after the spine's mean at the fast corner. Such a file is fed like a
FIFO file, aimed at the mean itself, because a late file clock cost 1,877
hold buffers on the PHV returns (Base 5). On Base 6, 10 of the 16 reorder
files are fed so, and land 5.4 ps before to 6.8 ps after the mean at the
fast corner (the clock tree stage's log).

Timing repair pads only the ends that miss hold. The hold buffer report
(``make cluster-hold-buffers``) on Base 6's database counts 2,438 hold
buffers, 1,620 of them on the FIFO files' write data and 144 between logic
and the reorder files' write data. The free site that the clock tree and
global route legalizations keep on each side of every cell for the kit
update ECO stays.

Insertion delay
~~~~~~~~~~~~~~~

The tables give the clock arrival at each group of pins, on Base 6 (``make
cluster-clock-arrivals``) and on Kit update 7 (``make
eco-cluster-clock-arrivals``), each on the parasitics of its sign-off run.
The script takes the constraints' 5% derates off and reads each pin's late
arrival, so the figures are the tree's own. Each cell holds the mean and, in
brackets, the earliest and the latest pin. The same script on Metal ECO 2's
database, with its sign-off parasitics and the metal-ECO'd engine's views,
reads every group within 0.1 ps of Kit update 7, because the metal ECO keeps
the clock trees and routes no clock net.

.. list-table:: Clock arrival from the pins on Base 6 (ps)
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - From the pin to
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``, spine registers
     - 4,841
     - 469.8 (463.1 to 480.3)
     - 354.4 (347.8 to 363.9)
     - 290.1 (283.8 to 300.2)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 464.2 (376.1 to 477.2)
     - 352.5 (278.8 to 361.0)
     - 289.7 (221.5 to 297.2)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 470.2 (465.2 to 480.3)
     - 355.6 (351.0 to 363.1)
     - 291.2 (287.1 to 297.5)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 470.0 (463.1 to 480.3)
     - 353.3 (347.8 to 363.1)
     - 288.8 (283.8 to 299.1)
   * - ``clk``, register files
     - 48
     - 451.5 (376.1 to 479.8)
     - 341.4 (278.8 to 362.0)
     - 278.9 (221.5 to 296.4)
   * - ``clk``, the four engine clock pins
     - 4
     - 199.0 (187.0 to 213.5)
     - 156.2 (145.5 to 167.5)
     - 132.6 (123.0 to 141.8)
   * - ``aclk``, its registers
     - 187
     - 521.3 (514.2 to 528.0)
     - 380.9 (374.7 to 386.2)
     - 299.0 (293.5 to 303.7)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 517.6 (470.8 to 528.0)
     - 378.3 (345.4 to 386.2)
     - 297.0 (271.6 to 303.7)

.. list-table:: Clock arrival from the pins on Kit update 7 (ps)
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - From the pin to
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``, spine registers
     - 4,841
     - 482.4 (476.1 to 494.6)
     - 363.7 (357.2 to 374.6)
     - 297.5 (291.1 to 308.9)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 475.6 (379.9 to 489.9)
     - 361.0 (281.8 to 371.1)
     - 296.4 (223.9 to 305.2)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 483.6 (478.4 to 494.6)
     - 365.5 (360.3 to 373.4)
     - 299.0 (294.4 to 305.7)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 482.7 (476.1 to 494.6)
     - 362.6 (357.2 to 373.4)
     - 296.3 (291.4 to 307.2)
   * - ``clk``, register files
     - 48
     - 461.9 (379.9 to 492.7)
     - 349.0 (281.8 to 371.7)
     - 284.9 (223.9 to 304.0)
   * - ``clk``, the four engine clock pins
     - 4
     - 205.3 (192.6 to 220.4)
     - 161.2 (149.9 to 172.9)
     - 136.8 (126.7 to 146.3)
   * - ``aclk``, its registers
     - 187
     - 526.5 (519.8 to 533.3)
     - 384.8 (378.7 to 390.1)
     - 302.0 (296.6 to 306.7)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 522.8 (475.7 to 533.3)
     - 382.2 (348.9 to 390.1)
     - 300.0 (274.4 to 306.7)

The kit update ECO keeps the clock trees in place. Read with the updated
extraction rules, the ``clk`` spine registers arrive 12.6, 9.3 and 7.4 ps
later than on Base 6 at SS, TT and FF, and the ``aclk`` registers 5.2, 3.9
and 3.0 ps later. On Base 6 the ``aclk`` registers arrive 8.9 ps after the
spine's mean at the fast corner and 51.5 ps after it at the slow one. On Kit
update 7 they arrive 4.5 ps and 44.1 ps after it. Sign-off's hold passes on
both, at +6.1 ps at the fast corner, and flat timing's ``aclk`` group holds
by +11.7 and +13.5 ps there (see Crossing margins).

The earliest pins of the ``hdr_`` and register file rows are the FIFO files'
write clocks, which come ahead of the spine for hold. The engine row ends at
the engines' clock pins. Behind each pin, the engine's own sign-off puts the
mean arrival at its 1,746 port registers at the values below. Clock slew at
the registers is held to 60 ps at the typical corner.

.. list-table:: Sign-off's clock figures of the engine (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base 6
     - Kit update 7
     - Metal ECO 2
   * - Mean at the port registers, SS
     - 249.9
     - 256.0
     - 256.0
   * - Mean at the port registers, TT
     - 179.3
     - 183.3
     - 183.4
   * - Mean at the port registers, FF
     - 139.7
     - 142.7
     - 142.7
   * - Port skew, SS
     - 10.7
     - 11.5
     - 11.5
   * - Worst clock slew at a register, TT
     - 40.0
     - 40.8
     - 40.8

Sign-off's clock check of the cluster takes its own means, over the 2,587
``clk`` and 187 ``aclk`` port registers.

.. list-table:: Sign-off's mean clock arrival at the cluster's port registers (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock and corner
     - Base 6
     - Kit update 7
     - Metal ECO 2
   * - ``clk``, SS
     - 457.7
     - 470.2
     - 470.2
   * - ``clk``, TT
     - 346.2
     - 355.5
     - 355.5
   * - ``clk``, FF
     - 284.2
     - 291.6
     - 291.6
   * - ``aclk``, SS
     - 510.5
     - 515.8
     - 515.8
   * - ``aclk``, TT
     - 373.9
     - 377.7
     - 377.7
   * - ``aclk``, FF
     - 294.2
     - 297.2
     - 297.2
   * - Worst clock slew at a register, TT
     - 37.8
     - 41.0
     - 41.0

The script's ``aclk`` means, over the same 187 registers as sign-off's, sit
about 2% above sign-off's at every corner, for example 521.3 against 510.5 ps
at SS on Base 6. Sign-off's mean lies between the tree's early and late
arrivals, and the script reads the late ones, so its figure reads a little
above sign-off's. The 2,587 ``clk`` port registers of
sign-off are not one of the script's groups, so the ``clk`` rows are not
compared. The hand-off Liberty views carry the tree's delay on ``clk`` and
``aclk`` as their minimum and maximum clock tree paths.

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
all three builds.

==================================  ===========  ============  ===========
Figure, ``func`` mode               Base 6       Kit update 7  Metal ECO 2
==================================  ===========  ============  ===========
Hold, ``clk`` group, fast corner    +3.6 ps      +3.8 ps       +3.8 ps
Hold, ``aclk`` group, fast corner   +11.7 ps     +13.5 ps      +13.5 ps
Setup, ``clk`` group, slow corner   +89.8 ps     +50.9 ps      +15.3 ps
Setup, ``aclk`` group, slow corner  +340.7 ps    +286.5 ps     +286.5 ps
==================================  ===========  ============  ===========

The crossing report singles the crossings out (``make cluster-crossings``,
and ``make eco-cluster-crossings`` after the kit update). In each mode and
at each corner, one corner a session, it takes the paths between registers
and macros that one clock launches and the other captures, and reports the
worst setup and hold slack in each direction with the endpoint, start point
and number of endpoints. The skew that the pins tolerate is the budget plus
the least slack of the two checks that each direction of skew shortens. The
report reads the parasitics of the level's sign-off run where that run
wrote them, and the flow's final SPEF otherwise, and it fails on any slack
below 0 and on any session that it cannot read in full.

From ``clk`` to ``aclk`` the paths end at 36 AXI read registers (the 32 bits
of ``u_axi.rdata_q`` and four handshake registers). They start at the
counters, the FIFO and output status, the table's acknowledge toggle, the
unit resets and the engines' ``busy`` outputs. From ``aclk`` to ``clk`` they
end at 147 table copy registers of ``u_table`` (128 data, 8 address, 4
pending and 3 select bits, three handshake registers and the enable of the
table's clock gate). They start at the AXI write lanes, the address and
select registers, the request toggle and the ``aclk`` reset.

The figures below are Base 6's with the earlier constraints, which timed the
crossings with the pins aligned, and they are not those of the final layout.
They come from a rebuild of Base 6 at 09df325 (``make cluster-views`` at
eight threads, 24,905 cells and 2,438 hold buffers, as in Base 6), read by
the crossing report with the constraints that carry the budget. That build
has no sign-off run, so the figures are on the flow's extraction. The same
report on the final layout will replace them.

.. list-table:: Crossing margins at the 20 ps pin skew budget (ps), Base 6 with the earlier constraints, flow's extraction
   :header-rows: 1
   :widths: 22 12 12 18 18 18

   * - Crossing
     - Check
     - Mode
     - SS
     - TT
     - FF
   * - ``clk`` to ``aclk``
     - setup
     - ``func``
     - +301.1
     - +473.2
     - +564.8
   * - ``clk`` to ``aclk``
     - setup
     - ``shift``
     - +9,358.1
     - +9,530.2
     - +9,621.8
   * - ``clk`` to ``aclk``
     - hold
     - ``func``
     - +31.1
     - +21.0
     - +16.9
   * - ``clk`` to ``aclk``
     - hold
     - ``shift``
     - +31.1
     - +21.0
     - +16.9
   * - ``aclk`` to ``clk``
     - setup
     - ``func``
     - +273.2
     - +461.4
     - +570.0
   * - ``aclk`` to ``clk``
     - setup
     - ``shift``
     - +9,330.2
     - +9,518.4
     - +9,627.0
   * - ``aclk`` to ``clk``
     - hold
     - ``func``
     - +82.7
     - +35.2
     - +6.0
   * - ``aclk`` to ``clk``
     - hold
     - ``shift``
     - +82.7
     - +35.2
     - +6.0
   * - ``aclk`` late, tolerated
     - skew
     - both
     - 51.1
     - 41.0
     - 36.9
   * - ``aclk`` early, tolerated
     - skew
     - both
     - 102.7
     - 55.2
     - 26.0

Base 6 meets the budget in both modes at every corner. Hold is the same in
both modes, because both are same-edge checks on the same trees. The least
margin is the hold of the table copy registers at the fast corner, +6.0 ps
at ``u_table.data_q[110]`` from write lane 13, so ``aclk`` may come 26.0 ps
early. Three of the 147 ends hold by less than 10 ps there. The AXI read
registers hold by +16.9 ps at the fast corner (``u_axi.rdata_q[28]`` from
counter 1), so ``aclk`` may come 36.9 ps late. With ``pin_skew`` set to 0
every slack reads 20 ps higher and the tolerated skews are the same. The
flow's extraction has read the ``aclk`` tree 8 ps earlier than sign-off's
(Base 4, route 23). A later ``aclk`` at sign-off would take that much from
the late figure and add it to the early one, which is why the report
prefers the sign-off run's parasitics.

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
copy differs. Both ECOs keep the base floorplan and read the same table.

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

=========  ======  ============  ============  ============
Level      Share   Base 6        Kit update 7  Metal ECO 2
=========  ======  ============  ============  ============
Cluster    2.4%    2.25% (est.)  2.28% (est.)  2.28% (est.)
Engine     0.6%    0.40% (est.)  0.40% (est.)  0.40% (est.)
=========  ======  ============  ============  ============

On Base 6 the worst ``VDD`` drop of the cluster is 15.7 mV, over engine SE,
and the worst ``VSS`` drop is 15.1 mV (2.16%, est.), at a FIFO register file.
On Kit update 7 they are 15.9 mV and 15.1 mV at the same places. In the
engine the worst drops are 2.61 mV (0.37%, est.) on ``VDD`` at a PHV bank
and 2.78 mV on ``VSS`` at an action table, the same on all three builds.
On Metal ECO 2 the cluster's worst drops are those of Kit update 7.

Power at the workload and at idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload is the seven-state sustained workload of the testbench at
606.0 Mpps. Sign-off counts each engine at the power of its own run and each
register file with the 2.0 mW that the specification adds to it. The macro
figure below is sign-off's total less its standard cells. The idle figures
are standard cells alone, from the final netlists at the typical corner with
the slow corner's parasitics, from the own checks of the three builds.

.. list-table:: Power
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base 6
     - Kit update 7
     - Metal ECO 2
   * - Cluster at the workload, macros and engines in
     - 542.89 mW (est.)
     - 548.33 mW (est.)
     - 548.34 mW (est.)
   * - Macros, the engines included
     - 534.76 mW (est.)
     - 539.88 mW (est.)
     - 539.89 mW (est.)
   * - Spine's standard cells (clock, sequential, combinational)
     - 8.13 mW (3.01, 1.63, 3.49)
     - 8.45 mW (3.05, 1.65, 3.75)
     - 8.45 mW (3.05, 1.65, 3.75)
   * - Leakage in that figure
     - 3.19 mW
     - 3.19 mW
     - 3.19 mW
   * - One engine at the workload
     - 86.24 mW (est.)
     - 87.49 mW (est.)
     - 87.49 mW (est.)
   * - One engine's standard cells (clock, sequential, combinational)
     - 6.17 mW (1.36, 3.04, 1.77)
     - 7.32 mW (1.38, 3.14, 2.79)
     - 7.32 mW (1.38, 3.14, 2.79)
   * - Standard cells at the workload, four engines and spine (own check)
     - 41.490 and 13.660 mW
     - 51.420 and 14.330 mW
     - 51.430 and 14.330 mW
   * - Standard cells at idle, four engines and spine (own check)
     - 0.296 and 3.153 mW
     - 0.323 and 3.195 mW
     - 0.323 and 3.195 mW
   * - Idle share, whole design (limit 15%)
     - 6.3%
     - 5.4%
     - 5.3%
   * - Idle share, the engines
     - 0.7%
     - 0.6%
     - 0.6%
   * - Idle share, spine alone
     - 23.1%
     - 22.3%
     - 22.3%
   * - Macros at idle
     - not measured
     - not measured
     - not measured

Sign-off's standard cells at the workload come from its own power check. The
own check's figures come from the final netlists at the typical corner with
the slow corner's parasitics, so the two differ. The spares' inputs are tied
low and never switch, so they cost leakage alone. The spine's standard cells
take more than release 1.1's 7.75 mW at base and 8.09 mW after the kit
update (Base 4, Kit update 5). The rise comes with the hold and slew buffers added
since Base 5, not with the spares (Base 6), and it is open.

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
odd length shows its bit inverted at ``scan_out``. The lengths below are
read from Base 6's chain files. Neither ECO touches a register or a scan
connection.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 22 8 8 46

   * - Scan bits
     - Flops of
     - Clock
     - Chains
     - Flops a chain
   * - 7:0
     - engine SW
     - ``clk``
     - 8
     - seven of 756 and one of 750
   * - 15:8
     - engine NW
     - ``clk``
     - 8
     - as SW
   * - 23:16
     - engine SE
     - ``clk``
     - 8
     - as SW
   * - 31:24
     - engine NE
     - ``clk``
     - 8
     - as SW
   * - 38:32
     - spine
     - ``clk``
     - 7
     - six of 689 and one of 683, each inverting
   * - 39
     - AXI4-Lite slave and registers
     - ``aclk``
     - 1
     - 187, inverting

Each engine holds 6,042 scan flops and the spine's eight chains 5,004. The
shift check passes through the engine's 8 chains and the cluster's 40
(29,172 flops) on all three builds. The longest chain is 756 flops, so a
load takes 756 shift cycles, 7.56 us at 10 ns. The flow writes each
chain's length, order and parity into its chain file for the tester.

Once the clock tree is built, both levels order each chain again against it.
A chain keeps its flops and takes them clock gate by clock gate, the gate
with the latest leaf first, and under each gate leaf net by leaf net, latest
first at the fast corner, with the flops of a leaf in their serpentine order.
A shift path then almost never ends on a flop clocked later than its launch.
In the stitch order the output stage's chain ran across the two entries' own
clock gates, and hold repair padded its shift paths with 973 buffers on
route 15 (Base 3). On Base 6 the cluster's shift paths take 41 hold buffers
in all, 3 of them in the output stage (the hold buffer report). The shift
wires are about twice as long as in the stitch order (28.0 mm against
16.0 mm in the cluster and 26.9 mm against 13.0 mm in the engine), and the
worst setup on a scan input in the flow stays above +200 ps at the
functional period (Base 4, not measured again). The chain files record the
new order for the tester.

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
database, by ``make views`` at base, ``make eco-views`` after the kit update
and ``make metal-views`` after the metal ECO. Each Liberty view is written in
a session that holds one corner alone (slow, typical or fast) with that
corner's SPEF and the engine's constraints without the driving cell, with the
clock propagated and no source latency. With several corners in one session
every view would take the slow corner's clock-to-output and hide hold at the
top, and a driving cell would be counted into every arc. The abstract LEF is
written in the slow session with every occupied layer blocked whole. Both
ECOs keep the outline, pins and blockages, and before the cluster's metal ECO
starts, the flow checks that the metal-ECO'd engine's abstract holds the same
pins and blockages as the kit update's (Metal ECO 2).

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

The metal ECO changes paths inside the engine only. Its patch ends at the
decision register with +6.6 ps of setup at SS, and the cluster's sign-off
reads the engines' minimum period from these views, with +25.7 ps to spare
at SS against +46.7 ps on Kit update 7 (Metal ECO 2, try 2).

``phv_valid`` leaves 335, 243 and 192 ps after ``clk`` at the slow, typical
and fast corners in the base views of Engine final 1, and 352 ps and 201 ps
at the slow and fast corners in the ECO'd views of the first kit update
(Kit update ECO of the parse engine, Hand-off views). These figures were not
read again from the views of release 1.2.

The kit update
--------------

After base closure the kit was updated in two ways. Every cell below x1 drive
is barred in every Vt (61 functions in four Vt, and FILLERxp5), and the unit
capacitance of M1 to M7 rises 8% in the layer RC and in the extraction rules.
M1 has only a token capacitance in the layer RC, so on M1 the update acts
through extraction alone. Both levels take the update as an ECO on a copy of
their frozen routed databases, keeping the outline, macros, pins, clock
trees, spares, and the registers, clock gates and port buffers in their
sites. The RTL does not change, and the base's synthesized netlist stays the
reference for equivalence.

On Kit update 7 the engine held 11,182 xp cells. 9,466 were swapped in place
for a twin of x1 drive or more and 1,716 rebuilt into 3,814 cells by a remap
table proven against the kit's functions. The swapped cells were legalized
with every unchanged cell locked, slew, load, setup and hold were repaired on
the global routes of the changed nets, the rows were refilled with no
one-site gap, and the changed nets were routed again. A second round repaired
on the extracted wires. The engine's repairs take the missed-only hold
option, as its base flow does. The flow read +62.8 ps of setup at the start
with the updated rules and +46.7 ps at the end, with +10.1 ps of hold. At
sign-off the ECO cost 24.4 ps of setup, from +79.8 to +55.4 ps, and the cell
area rose from 3,640.7 to 4,126.8 um2. Every spare kept its kind and place
(Kit update 7).

The cluster's ECO is taken on Base 6 with the ECO'd engine in place. On
route 9 it did not route in five tries, because route 9 left most xp cells no
free site to grow into, so the legalization moved cells up to 35.9 um out of
a crowded channel of the spine and the router stalled there (Cluster ECO 2).
Since route 11 the layout therefore keeps one free site on each side of every
cell from the clock tree stage on.

Read with the updated rules, Base 6's cluster starts at +31.4 ps of setup and
+4.9 ps of hold in the flow's timing. The ECO replaced all 3,950 xp cells,
3,527 swapped in place and 423 rebuilt into 896 cells. Global route read
+29.1 ps of setup and +6.1 ps of hold, and the first route of the changed
nets +31.4 ps and +3.5 ps. Repair rounds on the extracted wires follow, each
on the nets over 304 ps of slew (5% under the 320 ps limit). The first
rerouted 149 nets and the second 4, and the ECO ends at +31.6 ps of setup
and +5.5 ps of hold (Kit update 7). After its rounds the ECO routes again
alone every net that a round took over five times its pins' span, because
on route 15 a slew buffer's net went 242 um round the register file columns
for 44 um between its pins and left setup at -3.5 ps (Kit update 4). It also
routes again alone every clock net that the rounds left over 1.2 times its
start length (Kit update 6). On Kit update 7 that step routed two gated
clock nets of the output stage again (Kit update 7). The engine's ECO takes
neither step.

At sign-off the ECO costs the cluster 42.1 ps of setup, from +75.2 to
+33.1 ps, against 28.6 ps on release 1.1 (Kit update 5). The cost was not
traced path by path for release 1.2. The cluster's worst setup path after
the ECO runs from ``hdr_valid`` to the FIFO's count register (Kit update 7).

The metal ECO
-------------

A metal-only change rewires spare cells and leaves every base cell where it
is, so only metal and via masks change. We simulate the frozen and the
revised netlists side by side to find the register pins whose values differ.
Each such pin's new value is rebuilt from nets that the routed level already
carries, synthesized onto the spare cells alone and routed below the held
layers. A net with wires on a held layer keeps them, and the router joins the
new pins to its wires below (a tap). Every tapped net is checked to be one
piece in the open tools' extraction. The method is that of Metal ECO 1,
whose first attempt on Base 5 missed setup at SS by 143 ps in the engine
(Metal ECO 1).

Spares are placed at base, after global placement, as a cover of the logic
cells at 25 um in the engine and 45 um in the cluster. Each group holds 20
LVT gates of x1 drive or more (INV, BUF, NAND2, NOR2, AOI21, OAI21 and AO22)
and two ties that hold their inputs low.

=======  ======  ======  =====  =====  ================================================
Level    Radius  Groups  Cells  Share  Spares in use after Metal ECO 2
=======  ======  ======  =====  =====  ================================================
Engine   25 um   23      506    2.1%   40 in groups 21, 22 (beside the decision register) and 0
Cluster  45 um   19      418    1.7%   10 in group 10
=======  ======  ======  =====  =====  ================================================

The engine's cover needs 21 groups, and the two groups at the decision
register come on top (Base 6). They were placed knowing the revision, which
shows that the method closes with spares beside the state loop's end, not
that a plain cover would have.

In the engine the change is on the error code bits 0 to 2 of
``u_context.decision``. The patch reads 28 base nets and takes 40 spares
(Metal ECO 2). In the cluster the change is on the D pin of
``u_axi.write_error_q``, whose new value is the old one or a write to an RO
register. Its patch reads 11 base nets and takes 10 spares of group 10, with
one tap on a net routed up to M7 (Metal ECO 2).

.. list-table:: Metal ECO 2
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Engine
     - Cluster
   * - Sign-off
     - SIGNOFF PASS, 29 checks (try 2)
     - try 1: 29 checks pass and ``drc`` fails at the engine's patch; try 2: the record's checks pass, whole run in the clean run
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again (sign-off's count)
     - 74, one tap
     - 23, one tap
   * - Held layers, unchanged
     - M6 and V5
     - M6, M7, V5 and V6
   * - Layers that the patch routes on
     - M2 to M5, V1 to V4 (try 2; M1 to M5 on try 1)
     - M2 to M5
   * - Setup SS, hold FF
     - +6.6 ps, +3.4 ps (try 2)
     - +33.1 ps, +7.9 ps

On try 1 the cluster's sign-off failed the deck on two markers of V0.M1.AUX.3 (a V0
not exactly as wide as its M1), at (109.77, 451.57) and (109.34, 451.57).
Engine NW is placed at (1.152, 376.650) without rotation, so both markers lie
at about (108.6, 74.9) in the engine, among the spares of group 21 beside the
decision register. That is the rule that failed the engine's patch on Base 5
(Metal ECO 1). The engine's own sign-off ran the deck on 66 of its 330
windows and found no marker, and the cluster's ran it on 354 of its 1,770.
All four engines hold the same layout, so the same shapes stood in each of
them. Try 2 routes the engine's patch from M2, as the cluster's and the
base's routes are, and adds no M1 wire; its engine signs off with 29 checks.

The engine's masks that change on try 2 are M2 to M5 and V1 to V4 (the V1
vias land on the cells' M1 pins), from a one-off comparison of the two DEFs
(Metal ECO 2). The engine's patch also reads nets of the state loop's adders that
run on M5, and these are routed again whole, so M5 is not held as was aimed.
No such comparison was made for the cluster.

Tables of the three builds
--------------------------

.. list-table:: Engine
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base 6
     - Kit update 7
     - Metal ECO 2
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Placed cells with spares
     - 24,020
     - 25,878
     - 25,878
   * - Cell area
     - 3,640.7 um2
     - 4,126.8 um2
     - 4,126.8 um2
   * - Setup WNS and TNS, SS
     - +79.8 ps, 0
     - +55.4 ps, 0
     - +6.6 ps, 0
   * - Hold WNS and TNS, FF
     - +3.6 ps, 0
     - +3.4 ps, 0
     - +3.4 ps, 0
   * - Power at the workload
     - 86.24 mW (est.)
     - 87.49 mW (est.)
     - 87.49 mW (est.)
   * - IR drop
     - 0.40% (est.)
     - 0.40% (est.)
     - 0.40% (est.)
   * - SLVT share of cells (limit 35%)
     - 0.4%
     - 0.8%
     - 0.8%
   * - xp cells
     - 11,182
     - 0
     - 0

.. list-table:: Cluster
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base 6
     - Kit update 7
     - Metal ECO 2
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - every check passed but ``clocks``, which failed on a stale pending row and passed alone without it
     - try 1: ``drc`` fails at the engine's patch; try 2: whole run in the clean run
   * - Placed cells with spares
     - 24,905
     - 25,435
     - 25,435
   * - Cell area
     - 4,446.9 um2
     - 4,669.1 um2
     - 4,669.1 um2
   * - Setup WNS and TNS, SS
     - +75.2 ps, 0
     - +33.1 ps, 0
     - +33.1 ps, 0
   * - Hold WNS and TNS, FF
     - +6.1 ps, 0
     - +6.1 ps, 0
     - +7.9 ps, 0
   * - Power at the workload
     - 542.89 mW (est.)
     - 548.33 mW (est.)
     - 548.34 mW (est.)
   * - IR drop
     - 2.25% (est.)
     - 2.28% (est.)
     - 2.28% (est.)
   * - SLVT share of cells (limit 35%)
     - 5.8%
     - 5.4%
     - 5.4%
   * - Pins over the 320 ps slew limit, SS
     - 0
     - 0
     - 0
   * - xp cells
     - 3,950
     - 0
     - 0
   * - Flat timing, ``clk`` setup SS and hold FF
     - +89.8 ps, +3.6 ps
     - +50.9 ps, +3.8 ps
     - +15.3 ps, +3.8 ps

Both ECOs keep their frozen items in sign-off. The frozen check finds no
change to the ports, pins, pin order, outline or clock tree of either level
after either ECO (Kit update 7, Metal ECO 2). The kit update's placement
check passes with exceptions that name only the cell kinds that the ECO
changes, and the metal ECO adds, removes, resizes and moves no cell.
Sign-off's frozen figures count the kit update's changes.

==================================  =======================  =======================
Kit update 7, sign-off's count      Engine                   Cluster
==================================  =======================  =======================
Cells added, removed                2,921, 1,063             530, 0
Cells resized, moved                10,447, 6,446            4,179, 3,408
Nets routed again                   17,809                   13,103
==================================  =======================  =======================

Not run and not checked
-----------------------

* ``make signoff`` from a fresh clone has not run on release 1.2, nor
  ``make handoff`` on the metal-ECO'd databases. Every figure of Base 6, Kit
  update 7 and Metal ECO 2 comes from a run in the working tree.
* The clocks check of Kit update 7's cluster failed in the full run on a
  pending row left from Kit update 6. The row was removed and the check
  passed when run alone on the same database, so that build has no single
  run in which every check passed (Kit update 7).
* The engine's metal ECO meets setup at SS by 4.4 ps, on the decision
  register's code bits, and flat timing reads +15.3 ps for the ``clk``
  group at SS (Metal ECO 2).
* The spares' cover is judged at global placement only, not again on the
  final layout (Base 5).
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
  counts only the rules that stock blocks do not break. It runs on a fifth of
  the die's windows, drawn at random, so a marker in a window that was not
  drawn goes unseen. On Metal ECO 2 the engine's run found no marker, while
  the cluster's found two inside engine NW. The kit has no antenna rules, so
  antennas are not checked.
* Flat timing counts the port budgets from the mean over the cluster's own
  registers, as the cluster's sign-off does, and fails a port group below 0.
  The inputs' hold reads +7.9 ps at the fast corner on Base 6, +11.7 ps on
  Kit update 7 and +12.0 ps on Metal ECO 2.
* The crossing margins are measured on Base 6 with the earlier constraints
  and on the flow's extraction only, not on a layout closed with the pin
  skew budget nor on a sign-off run's parasitics (see Crossing margins). The
  layout flow pads hold from ``clk`` into ``aclk`` against 43 ps of
  uncertainty in place of 28, because its extraction read the ``aclk`` tree
  8 ps earlier than sign-off did (Base 4, route 23).
* An engine's ``phv_ready`` is the reorder buffer's write grant, which holds
  an engine for three cycles at most. A hold of an engine's ``phv_ready``
  until every context of the engine has finished therefore cannot be made
  from the cluster's ports, and it is not run (Design review, row C4).

Open items
~~~~~~~~~~

The first item stands in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - ``size_estimate``
     - 120,985 placed cells in all at base (4 x 24,020 + 24,905, Base 6,
       with 2,442 spares) against the specification's about 108,000. The
       engines are 2.0% under their estimate of 24,000 without their spares,
       and the cluster's logic and registers (13,347 cells) are near its
       12,000. The rest is the cluster's slew and timing buffers (6,195),
       mostly on the buses between the engines, the register files and the
       PHV ports, and hold padding (2,438). The plan now estimates 24,000
       cells an engine and 24,000 for the cluster. After the kit update ECO
       the design holds 128,947 cells (4 x 25,878 + 25,435, Kit update 7),
       and the metal ECO adds none.
   * - Spine's standard-cell power
     - 8.13 mW at base and 8.45 mW after the kit update (Base 6, Kit
       update 7), above release 1.1's 7.75 and 8.09 mW (Base 4, Kit update 5).
   * - Deck on the metal ECO
     - On try 1 the cluster's sign-off found two V0.M1.AUX.3 markers in
       engine NW at the engine's patch, where the engine's own run found
       none; try 2 routes the patch from M2, and the cluster's deck on it is
       part of the clean run (Metal ECO 2, see The metal ECO).

Hand-off views
--------------

``make handoff`` builds both levels, their kit update ECOs and their metal
ECOs from a clean checkout and gathers the views of the metal-ECO'd databases
in ``build/handoff/prs_cluster`` and ``build/handoff/prs_engine``, with
``make handoff-views`` doing the copying. Each view is written by the target
named below, into the level's metal ECO build folder. The engine's LEF and
Liberty are the ones that the cluster's metal ECO reads. Every Liberty view
is written in a session of its own with one corner loaded, from a copy of the
SDC without ``set_driving_cell``. ``make handoff-read`` then reads the
cluster's LEF and Liberty back with the timer and the placer, and fails on a
failed read, an error, or a pin or arc missing between the views.

``make handoff`` has not yet run on release 1.2. The last read-back is
release 1.1's, in the fresh clone of a3a40b5, where the cluster's LEF and
Liberty read back at all three corners with 1,759 pins, 2 clocks, 638 setup
checks and 1,117 clock-to-output arcs, and the placer placed one instance in
a die (Release 4). The metal ECO keeps every port and pin, so the same counts
are expected.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - View
     - What it holds
     - Written by
   * - ``prs_cluster.gds``
     - Layout of the metal-ECO'd cluster of Metal ECO 2, with the metal-ECO'd engine's GDS merged in
     - ``make metal-cluster-views``
   * - ``prs_cluster.v``
     - Routed netlist of the metal-ECO'd cluster, the four engines as ``prs_engine`` instances
     - ``make metal-cluster-views``
   * - ``prs_cluster.lef``
     - Abstract: outline, pins and obstructions
     - ``make metal-cluster-views``
   * - ``prs_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF
     - ``make metal-cluster-views``
   * - ``prs_cluster_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted with the kit update's rules, one file a corner
     - ``make metal-cluster-views``
   * - ``prs_cluster_func.sdc``, ``_shift.sdc``
     - Constraints of the functional and shift modes, port budgets at the tree's mean arrival
     - ``make metal-cluster-views``
   * - ``prs_engine.gds``
     - Layout of the metal-ECO'd engine of Metal ECO 2
     - ``make metal-views``
   * - ``prs_engine.v``
     - Routed netlist of the metal-ECO'd engine
     - ``make metal-views``
   * - ``prs_engine.lef``
     - Abstract: outline, pins and obstructions
     - ``make metal-views``
   * - ``prs_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF
     - ``make metal-views``
   * - ``prs_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted with the kit update's rules, one file a corner
     - ``make metal-views``
   * - ``prs_engine_func.sdc``, ``_shift.sdc``
     - Constraints of the functional and shift modes
     - ``make metal-views``

The views carry the revised behaviour. A parse whose state both breaks the
reach rule and reaches past byte 255 ends with PAST_HEADER, and a write to
an RO register answers SLVERR. Release 1.1 answered OKAY and ended such a
parse with OUTSIDE_WINDOW. The interface specification states both rules
(sections Reach rule and errors, and Registers).
