Cluster route 4: room for the kit update ECO (route 11)
=======================================================

The kit update ECO on route 9 did not route in five tries
(``cluster-eco-2.rst``). This record finds the cause in the base's
placement, gives the base room for the ECO, and signs off the new base,
route 11. All layout runs are on eight threads (``make cluster-gds
CLUSTER_ENGINE_BUILD=0``); the RTL is that of the freeze, unchanged.

Cause
-----

The ECO's routing violations and the congestion of its global route lay in
the channel between the two middle column pairs of the reorder buffer (x 152.9
to 174.9 um). Read on route 9 (``make eco-cluster-room`` and a script of the
session that counts cells in each channel at each stage):

* The channel held cells over 63.6% of its area, against 23 to 39% in the
  other channels between register file columns and 7% east of the reorder
  buffer. The global route stage's slew repair brought it from 37.5% to 61.2%:
  the nets that cross the spine at the height of the files (the PHV returns of
  the far engines, the files' read data and the header data of the east
  engines) get their repeaters where their Steiner trees run, which is over
  the files, and the legalizer moves those into the nearest free rows, the
  channel in the middle.
* Only 143 of the channel's 947 xp cells, and 1,646 of the 4,933 in all, had
  the free sites beside them that their x1 replacements need. The ECO's
  legalization therefore moved cells up to 35.9 um, 755 of them over 5 um,
  out of the channel to the rows below the files, and added 17,371 um of
  half-perimeter wire.
* A full global route of every net, run on route 9's own final placement,
  left 615 tracks over the reserve; on the ECO's placement (try 5) it left
  2,105, 1,053 of them in one 25 um square at the channel's south end. The
  detailed router then stalled at some 900 violations.

Change
------

From the clock tree on, the legalizations of the clock tree and global route
stages keep one site free on each side of every cell
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` in ``flow/prs_cluster/backend.mk``).
The repair on the detailed routes and the ECO legalize without the padding,
so that their new cells and the ECO's wider cells take those gaps where they
stand. A first try kept the padding in the repair on the routes as well:
there the repair's new cells were moved up to 33 um (102 cells over 12 rows),
and the flow's setup, read at the start of each round of that repair, fell
from +48.7 ps to +4.5 ps and +10.7 ps, so that try was dropped.

Route 11
--------

Route 11 is built from the tree of commit 896e5bb. The flow's figures, on
extracted wires in the flow mode, and the room for the ECO:

===========================================  ============  ============
Figure                                       Route 9       Route 11
===========================================  ============  ============
setup, slow corner (ps)                      +51.8         +44.7
hold, fast corner (ps)                       +6.0          +5.4
router violations                            0             0
cluster cells                                33,116        34,927
hold buffers                                 6,185         7,640
slew and timing buffers                      11,265        11,621
cell area (um2)                              4,796         4,697
SLVT share of cells (%)                      25.1          18.3
middle channel's cell area (%)               63.6          58.8
xp cells with room to grow in place          1,646/4,933   4,067/4,943
xp cells with room, middle channel           143/947       609/871
===========================================  ============  ============

Hold buffers by the pins at the ends of each chain (``make
cluster-hold-buffers``), the first twelve groups:

=====  =====  ==========================================================
Rt 9   Rt 11  Group
=====  =====  ==========================================================
2,378  2,390  input buffer -> FIFO file write data
1,152  1,023  gate -> reorder file write data
759    1,021  gate -> table copy register
1,010  1,001  output stage register -> output stage register (scan)
153    757    slew buffer -> gate
56     353    gate -> slew buffer
199    237    reorder register -> reorder register (scan)
20     173    gate -> gate
90     168    dispatch register -> dispatch register (scan)
99     155    slew buffer -> reorder file write data
101    124    gate -> AXI register
38     62     FIFO register -> FIFO register (scan)
=====  =====  ==========================================================

The padding costs 1,455 hold buffers, most of them between slew buffers and
gates. Their paths were not traced to their registers, so the cause is not
known; the padding moves every cell a little at the clock tree stage, after
the registers' clock arrivals were planned on the placement.

Cells (``make cell-breakdown``): logic 8,357, registers 5,004, clock gates
154, clock tree 396, hold padding 7,640, port buffers 1,755, slew and timing
buffers 11,621; 34,927 without the 19,275 taps. With four engines of 24,012
the design has 130,975 cells.

Sign-off
--------

The whole sign-off run of route 11 (``make signoff-cluster
SIGNOFF_ARGS=--record``, ``runs/excerpts/cluster-signoff-3.txt``) passed
29 checks::

    PASS  slack        36 of 36 items passed, 277 s
    PASS  electrical   13 of 13 items passed, 276 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  drc          3 of 3 items passed, 1950 s
    SIGNOFF PASS prs_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +57.5 ps at the slow corner (route 9: +59.3 ps) and hold +5.3 ps at
the fast corner (+4.8 ps). Power at the workload is 539.26 mW, the IR drop
2.23%, the clock skew 35.8 ps and the port skew 23.8 ps. Its figures replaced
route 9's in ``runs/signoff.csv``.
