Base 4: hold padding and repeaters cut at their causes
======================================================

Trace 1 broke release 1.0's hold padding and repeaters down by cause. This
record takes the causes one by one, judges each fix on the layout it gives,
and closes both levels again on the same RTL, outline, pins, floorplan,
macros, constraints and margins, with the free site beside every cluster
cell kept for the kit update. The design does what it did: the netlists
differ from Base 3's only in buffers, sizes, Vt and scan order.

Fixes and what they took
------------------------

Each row names the group of Trace 1 that the fix addresses, with its count
on route 15 (Base 3) and on Base 4, both from ``make cluster-trace`` and
``make engine-trace`` on the sign-off parasitics.

Cluster, by launch and capture (route 15 is Base 3, route 24 is Base 4):

=======================================  ========  ========  ==========================================
Group of Trace 1                         Route 15  Route 24  Fix
=======================================  ========  ========  ==========================================
engine ``phv_data`` to reorder file      4,459     107       hold recovery at global route; the signal
write data                                                   wire estimate, after which the repairs took
                                                             fewer turns there
``hdr_data`` port to FIFO file write     3,420     1,900     FIFO write clocks with a feeder and delay
data                                                         buffers, within 80 ps at the slow corner
aclk registers to table copy             904       0         ``aclk`` 25 ps after the table copy
output stage scan hops                   973       4         scan order against the tree
reorder scan hops                        304       11        scan order against the tree
dispatch scan hops                       80        0         scan order against the tree
counters to the AXI read data            55        166       pays for the later ``aclk`` (23 ps of flow
(``clk`` to ``aclk``)                                        hold uncertainty on that crossing)
the rest                                 267       109
in all                                   10,462    2,297
=======================================  ========  ========  ==========================================

Engine, by launch and capture (Base 3 against Base 4):

=======================================  ========  ========  ==========================================
Group of Trace 1                         Base 3    Base 4    Fix
=======================================  ========  ========  ==========================================
``hdr_data`` ports to input registers    1,505     991       the repair's missed-only hold option, and
                                                             recovery
``tbl_data`` ports to table registers    309       230       the same
``u_context`` register to register       290       63        the same
``u_input`` registers to their RAM's     108       0         the same
write data
scan hops                                440       60        scan order against the tree
the rest                                 111       56
in all                                   2,763     1,400
=======================================  ========  ========  ==========================================

The ``hdr_data`` bits into the FIFO files still take 3.7 buffers each. Their
write clocks land at 212.3 ps at FF against the spine's 250.4 ps, and
without their chains the bits would miss by 34.1 ps on average: the files
want 55 ps of hold with their derate, and the ports launch at the spine's
mean. An earlier write clock would cut that, and is what the slow corner's
setup on the write enable forbids (route 22). The engine's ``hdr_data``
bits take 1.9 each, for the 7.6 ps by which its port registers arrive after
the mean that the input budget counts from (Trace 1).

* Scan order. Both levels order each chain again once the tree is built,
  clock gate by clock gate and leaf by leaf, latest first at the fast
  corner, so that a shift path seldom ends on a later leaf. The cluster's
  chains had kept their stitch order, and the output stage's chain crossed
  its two entries' own gates. The shift wire nearly doubles (cluster
  16.0 mm to 28.0 mm on route 24, engine 13.0 mm to 26.9 mm), and the worst
  setup on a scan input stays above +200 ps at the functional period in the
  flow. Every order and every removal now rests on names.
* FIFO write clocks. Each FIFO file's write clock buffer gets a feeder of its
  own at a tree net well before the aim, and delay buffers beside the file
  make up the rest, until the file is also within the plan's 80 ps of the
  spine's mean at the slow corner. The aim is 60 ps ahead of the mean at the
  fast corner. On route 22 the files reached it, 9.4 ps before to 1.9 ps
  after, but landed 108 to 137 ps ahead at the slow corner, and after the
  kit update ECO the FIFO's write enable from ``hdr_valid`` missed setup by
  1.7 ps. On route 24 (Base 4) the slow limit holds them 57 to 78 ps ahead
  at the slow corner, and they land 26 to 38 ps after the fast aim, 22 to
  34 ps ahead of the mean there, where route 15 landed 9 to 25 ps ahead. The
  reorder files stay on their leaves, because the PHV returns into them have
  no setup to give at the slow corner.
* aclk. Its root delay now aims 25 ps after the table copy registers at the
  fast corner, with 5 ps of tolerance, where route 15 landed 6 ps before
  them. On route 24 the clock tree stage brought it to 253.1 ps for an aim of
  250.9 ps.
* Hold recovery at global route. The repair there pads hold in passes that
  take turns with setup repair, and its own log on route 15 reports that the
  cells which made way for hold buffers cost setup and that pass after pass
  was taken back. ``flow/common/recover_hold.tcl`` then takes out the first
  hold buffer of every chain whose loads keep the margin without it at the
  fast corner and stay out of violation with the slow corner's larger delay,
  one buffer a chain a pass, and a hold repair mends what the changed wires
  leave short. The engine keeps 10 ps, the cluster 20 ps, because its PHV
  returns read up to 27 ps less hold slack on the detailed routes than on the
  global ones. The engine's repairs now also take the repair option that
  leaves ends which meet the margin unpadded, as the cluster's always did;
  without it the engine's ``hdr_data`` port registers had +30.6 ps at the
  fast corner with their chains.
* Signal wire estimate. The cluster's estimates up to the clock tree took
  signal wires at the platform's figure, that of M2 and M3 (32 ohm/um). The
  PHV returns, the header broadcast and the table buses run 140 to 255 um a
  bit, mostly on M4 to M7, and were repeated every 45 to 57 um. With M4 and
  M5 taken instead, the global route stage repaired 266 nets alone for slew
  instead of 1,573 on route 15, and its setup and hold repairs took fewer turns.
* Crossing into ``aclk``. With ``aclk`` later behind its root delay, the
  counters' read data into the AXI read registers passed the flow at +6.3 ps
  and missed sign-off by 4.6 ps at the fast corner on route 23. The flow's
  extraction read the ``aclk`` tree 8 ps earlier than sign-off's there. The
  constraints now give the layout flow, and no sign-off mode, 23 ps of hold
  uncertainty from ``clk`` to ``aclk`` in place of 8.
* Router calls. A repair round whose reroute ends with violations now gets
  up to three more router calls (one round had ended with 393), and the
  engine's route, which ended with two end-of-line violations on M2 beside
  ``u_phv.u_done_queue.write_pointer[0]``, moves the cell named in them by 20
  sites or two rows and routes its nets again. Three plain calls, taking
  away the wires of every net within 3 um, and mirroring the cell in place
  had not cleared them.

The runs
--------

Every run below is at eight threads unless named. The cluster runs to
route 21 were made in a separate build from the placement of route 15 on,
with the engine of the same line where it had changed; routes 22 to 24 are the
working tree's, made from synthesis.

=========  ==================================================  ==================================================
Run        Change                                              Outcome
=========  ==================================================  ==================================================
scan       scan order against the tree (four threads, old      shift hold buffers 1,447 to 24 in the cluster and
           views)                                              444 to 137 in the engine at the final database
route 16   FIFO clocks on their aim, hold recovery at 10 ps    global route inserted 1,067 hold buffers where
           (old engine, stitch order)                          route 15 inserted 5,351; the routed round found
                                                               hold at -18.6 ps and rerouted 526 nets, and the
                                                               router left 538 violations: failed
route 17   recovery at 30 ps                                   routed hold -19.7 ps, mended by 351 cells and
                                                               538 nets; routes clean
route 18   scan order, new engine, 25 ps more hold             global route put in 7,767 hold buffers and took
           uncertainty on the reorder files at global route    4,074 out again; the routed round left 393
                                                               violations: failed, and the extra uncertainty
                                                               dropped
route 19   no extra uncertainty, recovery at 20 ps in six      31,111 cells, 3,277 hold buffers, 12,128 slew
           passes, router called again, aclk 25 ps late        and timing buffers; setup +67.1 ps, hold +5.8 ps
route 20   recovery in up to twelve passes                     30,602 cells, 2,766 hold buffers
route 21   signal wires estimated as M4 and M5                 23,349 cells, 1,571 hold buffers, 6,065 slew and
                                                               timing buffers; setup +53.0 ps, hold +5.4 ps
route 22   the working tree on the engine whose route was      26,573 cells, 4,845 hold buffers, 6,028 slew and
           mended                                              timing buffers; setup +36.8 ps, hold +5.1 ps; the
                                                               kit update ECO ended at -1.1 ps (``hdr_valid`` to
                                                               a FIFO file's write enable)
route 23   FIFO files within 80 ps of the mean at the slow     25,101 cells, 3,193 hold buffers, 6,191 slew and
           corner                                              timing buffers; setup +76.8 ps, hold +5.7 ps;
                                                               sign-off's hold -4.6 ps at FF on eight ``clk`` to
                                                               ``aclk`` ends (counters into the AXI read data)
route 24   the flow pads hold from ``clk`` into ``aclk``       23,837 cells, 2,297 hold buffers, 5,845 slew and
           15 ps further (Base 4)                              timing buffers; setup +88.3 ps, hold +4.5 ps
=========  ==================================================  ==================================================

Routes 16 to 24 are timed on the flow's own extraction. Route 21 and
route 22 differ only in the engine's views: the engine's route mend moved one
flop and rerouted five nets, which changed its timing views in the last
digits, and the cluster was synthesized again on them. On route 22 the
global route stage's repair took turns with setup repair again (1,409, then
1,895 and 877 hold buffers), mostly on the PHV returns, and the recovery
took out 693. The two routes show how far that repair's outcome can move on
a change that small. Route 23 changes only the FIFO files' write clocks from
route 22; its global route stage put in 1,692 hold buffers and the recovery
took out 1,496. Route 24 changes only the flow's hold uncertainty into
``aclk``, and the cluster was synthesized and placed again on it, as the
constraints are an input of every stage.

Engine
------

The engine was built again from its placement, which did not change. Its
first route ended with the two violations above, and its first sign-off
failed ``routing`` alone (three end-of-line faults on M2); the route mend
moved ``u_phv.u_done_queue.write_pointer[0]`` by 1.7 um and 1.6 um, and the
second sign-off passed. Against Base 3, from sign-off:

=================================  ===============  ===============
Figure                             Base 3           Base 4
=================================  ===============  ===============
setup, slow corner (ps)            +62.6            +79.0
hold, fast corner (ps)             +8.7             +4.1
placed cells, without taps         24,843           23,146
hold buffers (cell breakdown)      2,763            1,400
slew and timing buffers            2,240            1,909
cell area (um2)                    3,712.1          3,582.8
power at the workload (mW, est.)   86.42            86.37
standard cells at the workload     6.35             6.29
(clock, sequential,                (1.49, 3.02,     (1.49, 3.04,
combinational; mW)                 1.84)            1.77)
leakage (mW)                       1.707            1.705
IR drop (est.)                     0.40%            0.40%
clock skew, clock slew TT          30.0 ps, 44.5    25.8 ps, 42.9
=================================  ===============  ===============

Sign-off: SIGNOFF PASS, 28 checks (``runs/excerpts/engine-signoff-7.txt``).
Hold at the fast corner fell to +4.1 ps, with fewer buffers in hand: the
worst end is the address of the action table RAM of ``u_match`` (``addr_in[4]`` of
``u_action_low``, from ``rule_index[4]``). Flat timing across both levels reads +4.1 ps of
hold between registers, the same, so the engine's view does not hide it.

Cluster
-------

Against route 15, from sign-off:

=================================  ===============  ===============
Figure                             Route 15         Route 24
=================================  ===============  ===============
setup, slow corner (ps)            +54.3            +89.9
hold, fast corner (ps)             +4.7             +1.7
placed cells, without taps         37,545           23,837
hold buffers (cell breakdown)      10,462           2,297
slew and timing buffers            11,414           5,845
cell area (um2)                    4,889.1          4,272.3
power at the workload (mW, est.)   543.21           542.97
macros and engines (mW, est.)      535.16           535.22
standard cells at the workload     8.05             7.75
(clock, sequential,                (2.59, 1.49,     (2.68, 1.69,
combinational; mW)                 3.97)            3.38)
leakage (mW)                       3.203            3.169
IR drop (est.)                     2.25%            2.25%
SLVT share (own check)             11.6%            5.4%
=================================  ===============  ===============

Sign-off: SIGNOFF PASS, 29 checks (``runs/excerpts/cluster-signoff-5.txt``),
with ``levels`` on the Base 4 engine's run. Own checks on both levels: 13
passed, 0 failed (``runs/excerpts/own-checks-base4.txt``). Scan shift passes
through all 48 chains in their new order, idle power is 5.6% of the
workload's, and flat timing gives +94.0 ps of setup at the slow corner and
+4.1 ps of hold at the fast one between registers, with every port group
judged (inputs +1.9 ps of hold at the fast corner).

The standard cells' power at the workload is 0.30 mW lower than on route 15
and the engines' 0.06 mW lower each. The clock tree takes 0.10 mW more, for
the FIFO files' feeders and delay buffers and the longer ``aclk`` root, and
the sequential figure 0.19 mW more; the combinational figure, where the hold
and slew buffers sit, takes 0.59 mW less. The macros' power, which the kit's
memory models charge at every clock edge, is 535.22 mW of the 542.97.

What was not done
-----------------

* The setup and hold repairs at global route still take turns on the PHV
  returns when their rows are packed, and their outcome moves with small
  changes (route 21 against route 22). The recovery takes back what the
  margin allows, but the turns themselves were not stopped.
* The header broadcast and PHV return repeaters were not given a bus plan
  of their own (layers, repeater size and pin alignment); only the estimate
  behind their repair changed.
* Routes 16 to 22 were not signed off, and their figures are the flow's;
  route 23's sign-off run was stopped after its timing check failed.
