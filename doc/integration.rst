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

The chip receives the kit-updated pair of Base 7 (Kit update 8). Base 7 places
and routes both levels, with spare gates, from an RTL that carries the
specification's revision (PAST_HEADER ahead of OUTSIDE_WINDOW in the engine,
SLVERR for a write to an RO register in the cluster) and takes a table fill
with its last row, so that a core reset after TBL_BUSY reads 0 leaves the fill
complete. The engine has two spare groups of its own beside its decision
register. Kit update 8 takes the kit update as an ECO on Base 7's routed
databases, and its databases are the ones handed off, with no metal-only
change on them (see The metal ECO). No release has been cut from Kit update 8,
and ``make handoff`` has not run. The engine signs off on both builds. The
cluster signs off on both builds (see Tables of the two builds). Release 1.2,
which was to be the metal-ECO'd pair of Base 6, was not cut (Release 5).
Release 1.1 (commit a3a40b5, the ECO'd cluster of Kit update 5) stays the last
release signed off from a clean run (Release 4).

Every measured figure below names the run that it comes from. The sign-off
runs and own checks of Base 7 and Kit update 8 come from one ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone at a06bbc5 (the clean run). That
run started from the build folder of a run at 9800dc4 that was stopped during
the cluster's sign-off, so the engine's layout and the cluster's stages up to
placement, whose sources are the same at both commits, were built by the run
at 9800dc4. ``make cell-breakdown``, ``make cluster-clock-arrivals``, ``make
eco-cluster-clock-arrivals``, ``make cluster-crossings`` and ``make
eco-cluster-crossings`` were run on the clean run's databases, the last four
with the parasitics of its cluster sign-off runs, and the clock tree, scan and
spare figures are read from the logs and reports of its layout. The figures of
the own checks are those of the same run. Where a section gives
both builds side by side, the columns are Base 7 and Kit update 8. Figures
marked (est.) rest on the macros, which have a typical view only. A figure
that was not measured on these builds says so, and one from an older run names
that run's record.

Base 7 keeps the outlines, floorplan, pin groups, macros, spare rules and
margins of Base 6, whose outline, floorplan and pins are those of route 11
(Cluster route 4), and its constraints add the pin skew budget between
``clk`` and ``aclk`` (see Clocks). The legalizations still keep one free site
beside every cell from the clock tree on, so that the wider x1 cells of the
kit update ECO can grow in place. The spares change none of the ports, pins,
outlines or budgets described here.

Pins
----

The pin groups, their edges, layers and extents are those of route 11
(Cluster route 4). Route 11 has the pins of route 9, which kept route 8's pins
except ``phv_ready`` and moved that one to the east edge between the two
groups of PHV ports (Cluster route 3). The order of the pins within a group is
the pin placer's and is read from the abstract. The kit update ECO keeps
every port, pin and pin order, and sign-off's frozen check finds none changed
(Kit update 8, the cluster's sign-off run). Positions are pin centres, from
the die's lower left corner, as read from Base 7's abstract (``make
cluster-views`` in the clean run).

=======  ===========================================  =====  ====================  ===================================
Edge     Ports                                        Pins   Layers                Place (um)
=======  ===========================================  =====  ====================  ===================================
West     ``clk``                                      1      M4                    y 294.684, the spine's centre line
West     ``rst_n``, ``hdr_*``                         523    M4 300, M6 223        y 245.2 to 337.0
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
94.3 ps for ``aclk``). The figures below come from the cluster's sign-off
runs.

==================================  ============  ============
Figure at the slow corner           Base 7        Kit update 8
==================================  ============  ============
``clk`` port skew                   32.0 ps       33.9 ps
``aclk`` port skew                  3.3 ps        4.9 ps
Clock skew                          65.5 ps       68.1 ps
==================================  ============  ============

Kit update 6, the same ECO on Base 5, failed this check with 62.4 ps of
``clk`` port skew, on one leaf net that the ECO's routes had lengthened (Kit
update 6). Kit update 8 does not repeat it, but nothing in the ECO's method
prevents that, so it stays a risk for every later ECO.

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
an aim 45 ps ahead of the spine's mean at the fast corner, and delay buffers
beside the file make up the rest, until the file is also within 60 ps of the
spine's mean at the slow corner. The FIFO's write enable comes from the
``hdr_`` ports through logic, and an earlier write clock at the slow corner
takes its setup. With the files 108 to 137 ps ahead there, the kit update
ECO missed it by 1.7 ps (Base 4, route 22). On Base 7 the eight FIFO files
land 22 to 36 ps ahead of the spine's mean at the fast corner, 9 to 23 ps
after their aim, and 36 to 59 ps ahead at the slow one, so the limit at the
slow corner, not the aim, sets their delay buffers (Base 7, the clock tree
stage's log).

The reorder files' write data are the PHV returns from the engines, whose
setup at the slow corner leaves no room for an early clock. A reorder file
stays on the leaves of the register tree unless its leaf lands more than
10 ps after the spine's mean at the fast corner. Such a file is fed like a
FIFO file, aimed at the mean itself, because a late file clock cost 1,877
hold buffers on the PHV returns (Base 5). On Base 7 all 16 reorder files are
fed so, and land 4.0 ps before to 6.1 ps after the mean at the fast corner
(Base 7, the clock tree stage's log).

Timing repair pads only the ends that miss hold. ``make cell-breakdown`` on
Base 7's database counts 2,703 hold buffers in the cluster. How they split
between the FIFO files' write data, the reorder files' write data and the
rest (``make cluster-hold-buffers``) was not measured on Base 7. The free site
that the clock tree and global route legalizations keep on each side of every
cell for the kit update ECO stays.

Insertion delay
~~~~~~~~~~~~~~~

The tables give the clock arrival at each group of pins, on Base 7 (``make
cluster-clock-arrivals``) and on Kit update 8 (``make
eco-cluster-clock-arrivals``), each on the parasitics of its sign-off run. The
script takes the constraints' 5% derates off and reads each pin's late
arrival, so the figures are the tree's own. Each cell holds the mean and, in
brackets, the earliest and the latest pin.

.. list-table:: Clock arrival from the pins on Base 7, make cluster-clock-arrivals (ps)
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - From the pin to
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``, spine registers
     - 4,841
     - 551.6 (517.9 to 584.1)
     - 422.2 (389.9 to 456.5)
     - 350.9 (318.8 to 386.5)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 519.4 (430.9 to 536.3)
     - 391.2 (318.7 to 402.8)
     - 320.8 (251.8 to 332.0)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 552.2 (529.0 to 578.7)
     - 422.0 (401.0 to 444.8)
     - 349.9 (330.1 to 371.2)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 561.5 (530.4 to 584.1)
     - 432.2 (402.2 to 456.5)
     - 361.0 (331.4 to 386.5)
   * - ``clk``, register files
     - 48
     - 514.6 (430.9 to 570.8)
     - 391.4 (318.7 to 440.7)
     - 322.3 (251.8 to 369.4)
   * - ``clk``, the four engine clock pins
     - 4
     - 236.2 (222.8 to 250.2)
     - 184.1 (170.2 to 198.5)
     - 155.8 (141.5 to 170.4)
   * - ``aclk``, its registers
     - 187
     - 537.6 (534.2 to 540.5)
     - 397.4 (393.4 to 403.0)
     - 315.6 (311.7 to 323.0)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 534.1 (479.8 to 540.5)
     - 394.9 (357.0 to 403.0)
     - 313.8 (284.9 to 323.0)

.. list-table:: Clock arrival from the pins on Kit update 8, make eco-cluster-clock-arrivals (ps)
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - From the pin to
     - Pins
     - SS
     - TT
     - FF
   * - ``clk``, spine registers
     - 4,841
     - 566.4 (533.4 to 600.8)
     - 433.3 (400.6 to 469.6)
     - 360.1 (327.5 to 397.7)
   * - ``clk``, ``hdr_`` port registers
     - 547
     - 533.7 (435.4 to 550.6)
     - 401.9 (322.0 to 414.5)
     - 329.5 (253.7 to 341.6)
   * - ``clk``, ``phv_ready`` registers
     - 28
     - 567.5 (544.3 to 594.5)
     - 433.4 (412.4 to 456.6)
     - 359.2 (339.3 to 380.8)
   * - ``clk``, ``phv_`` output registers
     - 2,091
     - 576.8 (545.8 to 600.8)
     - 443.8 (413.7 to 469.6)
     - 370.6 (340.8 to 397.7)
   * - ``clk``, register files
     - 48
     - 526.0 (435.4 to 585.9)
     - 400.0 (322.0 to 452.1)
     - 329.4 (253.7 to 378.8)
   * - ``clk``, the four engine clock pins
     - 4
     - 243.4 (229.3 to 258.2)
     - 189.8 (175.2 to 204.9)
     - 160.6 (145.7 to 176.0)
   * - ``aclk``, its registers
     - 187
     - 543.6 (540.8 to 547.0)
     - 402.1 (398.6 to 409.1)
     - 319.6 (316.0 to 328.2)
   * - ``aclk``, ``s_axi_`` port registers
     - 203
     - 540.1 (485.1 to 547.0)
     - 399.6 (361.3 to 409.1)
     - 317.7 (288.5 to 328.2)

The kit update ECO keeps the clock trees in place. Read with the updated
extraction rules, the ``clk`` spine registers arrive 14.8, 11.1 and 9.2 ps
later than on Base 7 at SS, TT and FF, and the ``aclk`` registers 6.0, 4.7 and
4.0 ps later. On Base 7 the ``aclk`` registers arrive 35.3 ps before the
spine's mean at the fast corner and 14.0 ps before it at the slow one. On Kit
update 8 they arrive 40.5 ps before the spine's mean at the fast corner and
22.8 ps before it at the slow one.

The earliest pins of the ``hdr_`` and register file rows are the FIFO files'
write clocks, which come ahead of the spine for hold. The engine row ends at
the engines' clock pins. Behind each pin, the engine's own sign-off puts the
mean arrival at its 1,746 port registers at the values below. Clock slew at
the registers is held to 60 ps at the typical corner.

.. list-table:: Sign-off's clock figures of the engine, sign-off runs of the engine (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base 7
     - Kit update 8
   * - Mean at the port registers, SS
     - 267.5
     - 274.4
   * - Mean at the port registers, TT
     - 193.8
     - 198.4
   * - Mean at the port registers, FF
     - 152.9
     - 156.3
   * - Port skew, SS
     - 22.5
     - 25.7
   * - Worst clock slew at a register, TT
     - 41.3
     - 42.6

Sign-off's clock check of the cluster takes its own means, over the 2,585
``clk`` and 187 ``aclk`` port registers.

.. list-table:: Sign-off's mean clock arrival at the cluster's port registers, sign-off runs of the cluster (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Clock and corner
     - Base 7
     - Kit update 8
   * - ``clk``, SS
     - 535.4
     - 550.3
   * - ``clk``, TT
     - 410.8
     - 421.9
   * - ``clk``, FF
     - 342.3
     - 351.5
   * - ``aclk``, SS
     - 526.8
     - 532.8
   * - ``aclk``, TT
     - 390.3
     - 395.0
   * - ``aclk``, FF
     - 310.8
     - 314.7
   * - Worst clock slew at a register, TT
     - 41.7
     - 43.4

The script's ``aclk`` means, over the same 187 registers as sign-off's, read a
little above sign-off's. Sign-off's mean lies between the tree's early and
late arrivals, and the script reads the late ones. The 2,585 ``clk`` port
registers of sign-off are not one of the script's groups, so the ``clk`` rows
are not compared. The hand-off Liberty views carry the tree's delay on ``clk``
and ``aclk`` as their minimum and maximum clock tree paths.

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
``aclk`` but does not single them out. It is one of the own checks of the
clean run at a06bbc5.

==================================  ============  ============
Figure, ``func`` mode               Base 7        Kit update 8
==================================  ============  ============
Hold, ``clk`` group, fast corner    +6.7 ps       +7.3 ps
Hold, ``aclk`` group, fast corner   +9.3 ps       +10.9 ps
Setup, ``clk`` group, slow corner   +34.0 ps      +14.0 ps
Setup, ``aclk`` group, slow corner  +271.5 ps     +110.9 ps
==================================  ============  ============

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

Kit update 8's figures, the hand-off state, are the ones that bind. They come
from ``make eco-cluster-crossings`` on the parasitics of Kit update 8's
cluster sign-off run (``build/signoff/prs_cluster_eco/parasitics``), with the
constraints that carry the budget. Base 7's come from ``make
cluster-crossings`` on the parasitics of Base 7's cluster sign-off run. On Kit
update 8 every crossing meets the budget in both modes at every corner, and
the pins take ``aclk`` up to 56.0 ps late and 59.8 ps early. On Base 7 every
crossing meets the budget in both modes at every corner, and the pins take
``aclk`` up to 33.6 ps late and 65.6 ps early.

.. list-table:: Crossing margins at the 20 ps pin skew budget (ps), Kit update 8, make eco-cluster-crossings on the sign-off run's parasitics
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
     - +110.9
     - +330.3
     - +444.2
   * - ``clk`` to ``aclk``
     - setup
     - ``shift``
     - +9,167.9
     - +9,387.3
     - +9,501.2
   * - ``clk`` to ``aclk``
     - hold
     - ``func``
     - +71.1
     - +45.3
     - +36.0
   * - ``clk`` to ``aclk``
     - hold
     - ``shift``
     - +71.1
     - +45.3
     - +36.0
   * - ``aclk`` to ``clk``
     - setup
     - ``func``
     - +165.7
     - +395.9
     - +529.9
   * - ``aclk`` to ``clk``
     - setup
     - ``shift``
     - +9,222.7
     - +9,452.9
     - +9,586.9
   * - ``aclk`` to ``clk``
     - hold
     - ``func``
     - +141.7
     - +77.5
     - +39.8
   * - ``aclk`` to ``clk``
     - hold
     - ``shift``
     - +141.7
     - +77.5
     - +39.8
   * - ``aclk`` late, tolerated
     - skew
     - both
     - 91.1
     - 65.3
     - 56.0
   * - ``aclk`` early, tolerated
     - skew
     - ``func``
     - 130.9
     - 97.5
     - 59.8
   * - ``aclk`` early, tolerated
     - skew
     - ``shift``
     - 161.7
     - 97.5
     - 59.8

Hold is the same in both modes, because both are same-edge checks on the same
trees.

.. list-table:: Crossing margins at the 20 ps pin skew budget (ps), Base 7, make cluster-crossings on the sign-off run's parasitics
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
     - +271.5
     - +441.5
     - +528.6
   * - ``clk`` to ``aclk``
     - setup
     - ``shift``
     - +9,328.5
     - +9,498.5
     - +9,585.6
   * - ``clk`` to ``aclk``
     - hold
     - ``func``
     - +29.7
     - +16.4
     - +13.6
   * - ``clk`` to ``aclk``
     - hold
     - ``shift``
     - +29.7
     - +16.4
     - +13.6
   * - ``aclk`` to ``clk``
     - setup
     - ``func``
     - +187.4
     - +411.2
     - +542.0
   * - ``aclk`` to ``clk``
     - setup
     - ``shift``
     - +9,244.4
     - +9,468.2
     - +9,599.0
   * - ``aclk`` to ``clk``
     - hold
     - ``func``
     - +162.9
     - +91.4
     - +45.6
   * - ``aclk`` to ``clk``
     - hold
     - ``shift``
     - +162.9
     - +91.4
     - +45.6
   * - ``aclk`` late, tolerated
     - skew
     - both
     - 49.7
     - 36.4
     - 33.6
   * - ``aclk`` early, tolerated
     - skew
     - ``func``
     - 182.9
     - 111.4
     - 65.6
   * - ``aclk`` early, tolerated
     - skew
     - ``shift``
     - 182.9
     - 111.4
     - 65.6

The budget enters as uncertainty alone, so with ``pin_skew`` set to 0 every
slack reads 20 ps higher and the tolerated skews are the same. Both reports
read the sign-off runs' parasitics, because the flow's extraction has read
the ``aclk`` tree 8 ps earlier than sign-off's (Base 4, route 23), which
would take that much from the late figure and add it to the early one.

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
copy differs (it passes on Base 7 in the clean run). The kit update ECO keeps
the base floorplan and reads the same table.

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
the engine's own. The figures are from the sign-off runs of the clean run.

=========  ======  ============  ============
Level      Share   Base 7        Kit update 8
=========  ======  ============  ============
Cluster    2.4%    2.23% (est.)  2.26% (est.)
Engine     0.6%    0.57% (est.)  0.57% (est.)
=========  ======  ============  ============

In the engine the worst drops are 3.61 mV (0.52%, est.) on ``VDD`` and 3.99 mV
(0.57%, est.) on ``VSS``, both at clock buffers of the macros, and on Kit
update 8 3.74 mV and 3.99 mV at the same kind of buffer. The engine's drop is
within 0.03 points of its 0.6% share on both builds. On Base 7 the worst
``VDD`` drop of the cluster is 15.6 mV (2.23%, est.), at ``u_engine_se``, and
the worst ``VSS`` drop 15.1 mV (2.15%, est.), at
``u_fifo.g_slice[1].u_regfile.u_macro``. On Kit update 8 they are 15.8 mV at
``u_engine_se`` and 15.1 mV at ``u_fifo.g_slice[1].u_regfile.u_macro``.

Power at the workload and at idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload is the seven-state sustained workload of the testbench at
606.0 Mpps. Sign-off counts each engine at the power of its own run and each
register file with the 2.0 mW that the specification adds to it. The macro
figure below is sign-off's total less its standard cells. The idle figures
are standard cells alone, from the final netlists at the typical corner with
the slow corner's parasitics, from the own checks of both builds. The engine's
figures are from its sign-off runs in the clean run.

.. list-table:: Power, sign-off runs and own checks of the clean run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base 7
     - Kit update 8
   * - Cluster at the workload, macros and engines in
     - 539.32 mW (est.)
     - 544.67 mW (est.)
   * - Macros, the engines included
     - 531.11 mW (est.)
     - 536.06 mW (est.)
   * - Spine's standard cells (clock, sequential, combinational)
     - 8.21 mW (3.03, 1.60, 3.59)
     - 8.61 mW (3.07, 1.61, 3.93)
   * - Leakage in that figure
     - 3.23 mW
     - 3.25 mW
   * - One engine at the workload
     - 85.48 mW (est.)
     - 86.70 mW (est.)
   * - One engine's standard cells (clock, sequential, combinational)
     - 6.07 mW (1.31, 2.99, 1.77)
     - 7.19 mW (1.34, 3.09, 2.76)
   * - Standard cells at the workload, four engines and spine (own check)
     - 55.37 mW
     - 66.05 mW
   * - Standard cells at idle, four engines and spine (own check)
     - 3.49 mW
     - 3.56 mW
   * - Idle share, whole design (limit 15%)
     - 6.3%
     - 5.4%
   * - Idle share, the engines
     - 0.7%
     - 0.6%
   * - Idle share, spine alone
     - 23.0%
     - 21.9%
   * - Macros at idle
     - not measured
     - not measured

Sign-off's standard cells at the workload come from its own power check. The
own check's figures come from the final netlists at the typical corner with
the slow corner's parasitics, so the two differ. The spares' inputs are tied
low and never switch, so they cost leakage alone. The spine's standard cells
take 8.21 mW on Base 7, against 7.75 mW at base on release 1.1 (Base 4) and
8.13 mW on Base 6 (Base 6). On Base 6 the rise was traced to the hold and slew
buffers added since Base 5, not to the spares, and it is open.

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
read from Base 7's chain files. The kit update touches no register or scan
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
shift test of the own checks runs through the engine's 8 chains and the
cluster's 40 (29,172 flops), and passes on both builds with no wrong bit. The
longest chain is 756 flops, so a load takes 756 shift cycles, 7.56 us at
10 ns. The flow writes each chain's length, order and parity into its chain
file for the tester.

Once the clock tree is built, both levels order each chain again against it.
A chain keeps its flops and takes them clock gate by clock gate, the gate
with the latest leaf first, and under each gate leaf net by leaf net, latest
first at the fast corner, with the flops of a leaf in their serpentine order.
A shift path then almost never ends on a flop clocked later than its launch.
In the stitch order the output stage's chain ran across the two entries' own
clock gates, and hold repair padded its shift paths with 973 buffers on
route 15 (Base 3). The hold buffers on Base 7's shift paths are not measured,
because the hold buffer report was not run on it. The shift wires are about
twice as long as in the stitch order (30.3 mm against 15.4 mm in the cluster
and 25.6 mm against 12.1 mm in the engine, Base 7, the clock tree stage's
log), and the worst setup on a scan input in the flow stays above +200 ps at
the functional period (Base 4, not measured again). The chain files record
the new order for the tester.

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
database, by ``make views`` at base and ``make eco-views`` after the kit
update. Each Liberty view is written in a session that holds one corner alone
(slow, typical or fast) with that corner's SPEF and the engine's constraints
without the driving cell, with the clock propagated and no source latency.
With several corners in one session every view would take the slow corner's
clock-to-output and hide hold at the top, and a driving cell would be counted
into every arc. The abstract LEF is written in the slow session with every
occupied layer blocked whole. The kit update keeps the outline, pins and
blockages.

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

The cluster's sign-off reads the engines' minimum period from these views,
with +103.6 ps to spare at SS on Base 7 and +31.1 ps on Kit update 8 (sign-off
runs of the cluster).

``phv_valid`` leaves 335, 243 and 192 ps after ``clk`` at the slow, typical
and fast corners in the base views of Engine final 1, and 352 ps and 201 ps
at the slow and fast corners in the ECO'd views of the first kit update
(Kit update ECO of the parse engine, Hand-off views). These figures were not
read again from the views of Kit update 8.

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

On Kit update 8 the engine held 10,941 xp cells. 9,171 were swapped in place
for a twin of x1 drive or more and 1,770 rebuilt into 4,007 cells by a remap
table proven against the kit's functions. The swapped cells were legalized
with every unchanged cell locked, slew, load, setup and hold were repaired on
the global routes of the changed nets, the rows were refilled with no
one-site gap, and the changed nets were routed again. A second round repaired
on the extracted wires. The engine's repairs take the missed-only hold
option, as its base flow does. The flow read +63.3 ps of setup at the start
with the updated rules and +31.1 ps at the end, with +10.1 ps of hold (Kit
update 8, the ECO's figures report). At sign-off the ECO cost 19.2 ps of
setup, from +65.3 to +46.1 ps, and the cell area rose from 3,652.4 to
4,142.6 um2.

The cluster's ECO is taken on Base 7 with the ECO'd engine in place. On
route 9 it did not route in five tries, because route 9 left most xp cells no
free site to grow into, so the legalization moved cells up to 35.9 um out of
a crowded channel of the spine and the router stalled there (Cluster ECO 2).
Since route 11 the layout therefore keeps one free site on each side of every
cell from the clock tree stage on.

Read with the updated rules, Base 7's cluster starts at -15.4 ps of setup and
+8.8 ps of hold in the flow's timing. The ECO replaced all 4,227 xp cells,
3,839 swapped in place and 388 rebuilt into 795 cells. Global route read
-7.6 ps of setup and +5.5 ps of hold, and the first route of the changed nets
-22.0 ps and +2.7 ps. Repair rounds on the extracted wires follow, each on
the nets over 304 ps of slew (5% under the 320 ps limit). The three rounds
rerouted 152, 9 and 0 nets, and the ECO ends at -13.6 ps of setup and
+5.4 ps of hold (Kit update 8, the ECO's figures report). After its rounds the
ECO routes again alone every net that a round took over five times its pins'
span, because on route 15 a slew buffer's net went 242 um round the register
file columns for 44 um between its pins and left setup at -3.5 ps (Kit update
4). It also routes again alone every clock net that the rounds left over 1.2
times its start length (Kit update 6). On Kit update 8 that step routed one
net again alone (Kit update 8, the ECO's log). The engine's ECO takes neither
step.

At sign-off the ECO costs the cluster 25.8 ps of setup, from +31.2 to +5.3 ps,
against 28.6 ps on release 1.1 (Kit update 5). The cluster's worst setup path
after the ECO runs from ``u_engine_nw/phv_valid`` to
``u_reorder.ready_q[3]$_DFF_P_/D`` (Kit update 8, the cluster's sign-off run).

The metal ECO
-------------

Both levels carry spare gates, so that a change found after release can cost
metal and via masks only. A metal-only change rewires spare cells and leaves
every base cell where it is. We simulate the routed and the revised netlists
side by side to find the register pins whose values differ. Each such pin's
new value is rebuilt from nets that the routed level already carries,
synthesized onto the spare cells alone and routed below the held layers. A net
with wires on a held layer keeps them, and the router joins the new pins to
its wires below (a tap). The method took the specification's revision onto
Base 6's spares (Metal ECO 2). That metal-only ECO of Base 6 is kept in
``eco/metal``, outside the build, and runs at commit 09df325. Kit update 8
carries the revision in its RTL.

Spares are placed at base, after global placement, as a cover of the logic
cells at 25 um in the engine and 45 um in the cluster. Each group holds 20
LVT gates of x1 drive or more (INV, BUF, NAND2, NOR2, AOI21, OAI21 and AO22)
and two ties that hold their inputs low.

=======  ======  ======  =====  =====  ================================================
Level    Radius  Groups  Cells  Share  Spares in use
=======  ======  ======  =====  =====  ================================================
Engine   25 um   20      440    1.8%   0
Cluster  45 um   17      374    1.5%   0
=======  ======  ======  =====  =====  ================================================

The counts are Base 7's, from the spare report of its layout and ``make
cell-breakdown``, and the share is of the placed cells without taps. The
engine's cover needs 18 groups, and the two groups at the decision register
come on top. Kit update 8 keeps every spare in kind and place (sign-off's
frozen check of both levels).

Tables of the two builds
------------------------

The figures are from the sign-off runs and own checks of the clean run, and
the cluster's xp cells from the ECO's figures report.

.. list-table:: Engine
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base 7
     - Kit update 8
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Placed cells with spares
     - 24,043
     - 26,154
   * - Cell area
     - 3,652.4 um2
     - 4,142.6 um2
   * - Setup WNS and TNS, SS
     - +65.3 ps, 0
     - +46.1 ps, 0
   * - Hold WNS and TNS, FF
     - +6.8 ps, 0
     - +8.7 ps, 0
   * - Hold WNS and TNS, SS
     - +3.0 ps, 0
     - +19.6 ps, 0
   * - Power at the workload
     - 85.48 mW (est.)
     - 86.70 mW (est.)
   * - IR drop
     - 0.57% (est.)
     - 0.57% (est.)
   * - SLVT share of cells (limit 35%)
     - 0.7%
     - 0.9%
   * - xp cells
     - 10,941
     - 0

.. list-table:: Cluster
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base 7
     - Kit update 8
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Placed cells with spares
     - 24,548
     - 25,543
   * - Cell area
     - 4,505.8 um2
     - 4,767.4 um2
   * - Setup WNS and TNS, SS
     - +31.2 ps, 0
     - +5.3 ps, 0
   * - Hold WNS and TNS, FF
     - +5.4 ps, 0
     - +7.9 ps, 0
   * - Hold WNS and TNS, SS
     - +4.5 ps, 0
     - +17.0 ps, 0
   * - Power at the workload
     - 539.32 mW (est.)
     - 544.67 mW (est.)
   * - IR drop
     - 2.23% (est.)
     - 2.26% (est.)
   * - SLVT share of cells (limit 35%)
     - 11.8%
     - 13.0%
   * - Pins over the 320 ps slew limit, SS
     - 0
     - 0
   * - xp cells
     - 4,227
     - 0
   * - Flat timing, ``clk`` setup SS and hold FF
     - +34.0 ps, +6.7 ps
     - +14.0 ps, +7.3 ps

The flat timing and SLVT rows are the own checks of the same run.

The kit update keeps its frozen items in sign-off. The frozen check finds no
change to the ports, pins, pin order, outline or clock tree of either level
(Kit update 8). The placement check passes with exceptions that name only the
cell kinds that the ECO changes, among them in the engine the load buffers
that its slew repair takes out. Sign-off's frozen figures count the kit
update's changes.

==================================  =======================  =======================
Kit update 8, sign-off's count      Engine                   Cluster
==================================  =======================  =======================
Cells added, removed                3,197, 1,086             995, 0
Cells resized, moved                10,197, 6,299            4,539, 3,695
Nets routed again                   17,806                   13,717
==================================  =======================  =======================

Not run and not checked
-----------------------

* ``make handoff`` has not run on Kit update 8. ``make signoff`` does not
  write the cluster's Kit update 8 views (``make eco-cluster-views``), so
  they have not been written or read back.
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
  drawn goes unseen. The kit has no antenna rules, so antennas are not
  checked.
* Flat timing counts the port budgets from the mean over the cluster's own
  registers, as the cluster's sign-off does, and fails a port group below 0.
  The inputs' hold there is +4.5 ps at SS on Base 7 and +13.8 ps at FF on Kit
  update 8, and their setup on Kit update 8 +9.7 ps at SS.
* The crossing report gives the worst path of each direction, check, mode and
  corner, not the spread of the other ends. The layout flow pads hold from
  ``clk`` into ``aclk`` against 43 ps of uncertainty in place of 28, because
  its extraction read the ``aclk`` tree 8 ps earlier than sign-off did (Base
  4, route 23).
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
     - 120,720 placed cells in all at base (4 x 24,043 + 24,548, Base 7,
       with 2,134 spares, ``make cell-breakdown``) against the
       specification's about 108,000. The engines are 1.7% under their
       estimate of 24,000 without their spares, and the cluster's logic and
       registers (13,417 cells) are near its 12,000. The rest is the cluster's
       slew and timing buffers (5,528), mostly on the buses between the
       engines, the register files and the PHV ports, and hold padding
       (2,703). The plan now estimates 24,000 cells an engine and 24,000 for
       the cluster. After the kit update ECO the design holds 130,159 cells
       (4 x 26,154 + 25,543, Kit update 8, sign-off runs).
   * - Spine's standard-cell power
     - 8.21 mW at base (Base 7, the cluster's sign-off run), above release
       1.1's 7.75 mW (Base 4), and 8.61 mW after the kit update (Kit
       update 8), above release 1.1's 8.09 mW (Kit update 5).
   * - Cluster sign-off
     - Signs off on both builds (see Tables of the two builds).

Hand-off views
--------------

``make handoff`` builds both levels and their kit update ECOs from a clean
checkout and gathers the views of the kit-updated databases in
``build/handoff/prs_cluster`` and ``build/handoff/prs_engine``, with ``make
handoff-views`` doing the copying. Each view is written by the target named
below, into the level's kit update ECO build folder. The engine's LEF and
Liberty are the ones that the cluster's kit update ECO reads. Every Liberty
view is written in a session of its own with one corner loaded, from a copy
of the SDC without ``set_driving_cell``. ``make handoff-read`` then reads the
cluster's LEF and Liberty back with the timer and the placer, and fails on a
failed read, an error, or a pin or arc missing between the views.

``make handoff`` has not yet run on Kit update 8. The last read-back is
release 1.1's, in the fresh clone of a3a40b5, where the cluster's LEF and
Liberty read back at all three corners with 1,759 pins, 2 clocks, 638 setup
checks and 1,117 clock-to-output arcs, and the placer placed one instance in
a die (Release 4). Base 7's abstract holds the same 1,759 signal pins, and
Kit update 8 keeps every port and pin, so the same counts are expected.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - View
     - What it holds
     - Written by
   * - ``prs_cluster.gds``
     - Layout of the kit-updated cluster of Kit update 8, with the kit-updated engine's GDS merged in
     - ``make eco-cluster-views``
   * - ``prs_cluster.v``
     - Routed netlist of the kit-updated cluster, the four engines as ``prs_engine`` instances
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
     - Layout of the kit-updated engine of Kit update 8
     - ``make eco-views``
   * - ``prs_engine.v``
     - Routed netlist of the kit-updated engine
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

The views carry the revised behaviour. A parse whose state both breaks the
reach rule and reaches past byte 255 ends with PAST_HEADER, and a write to
an RO register answers SLVERR. Release 1.1 answered OKAY and ended such a
parse with OUTSIDE_WINDOW. An engine takes a table fill with its last row, so
TBL_BUSY clears only once every row is written in every engine, and a core
reset after TBL_BUSY reads 0 leaves the fill complete. The interface
specification states these rules (sections Reach rule and errors, Registers
and Table commands).
