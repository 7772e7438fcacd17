Trace 1: hold padding and repeaters of release 1.0 by cause
===========================================================

Release 1.0 is Base 3, with the cluster's route 15. Its cluster holds 10,462
hold buffers and 11,414 slew and timing buffers among 37,545 placed cells,
and each engine holds 2,763 hold buffers. The Base 3 record grouped the hold
buffers by the cell ahead of each chain and the first cell after it, and left
1,819 buffers of growth between slew buffers and gates without a cause. This
record follows every chain and every repeater to the registers, macros and
ports at its two ends. Nothing in the design was changed.

How the trace was run
---------------------

Two scripts were added, each a plain session on the routed database:

* ``scripts/hold_trace.tcl`` follows each hold buffer chain from its head to
  the first pins that are not hold buffers. Each such pin is one bit. The
  worst hold path through the pin names the launch and the capture, and the
  bit's slack without its chain is that path's slack less the chain's own
  delay (the difference of the earliest arrivals at the chain's last pin and
  at its first buffer's input). Clock arrivals are read with the derates set
  to 1, as the clock arrival check reads them. The derates are then put back
  before any slack is read.
* ``scripts/buffer_trace.tcl`` follows each tree of slew, timing and port
  buffers (hold buffers inside it are passed) from a driver that is no buffer
  to its sinks. The tree is named by the register, macro and port pins in the
  fanin of its head and in the fanout of each of its bits, so the gates
  between the repeated wire and the registers are passed.

``make cluster-trace`` and ``make engine-trace`` run both on a level's final
database and the parasitics of its sign-off run, and leave their logs in the
level's ``reports/trace``. Both take ``TRACE_LIBS``, ``TRACE_DATABASE``, ``TRACE_SPEF`` and
``TRACE_SDC``. The hold trace also takes ``TRACE_CORNER`` and ``TRACE_OUT``,
and reads the other corner's arrivals from ``TRACE_SLOW_ARRIVALS``. Each
corner was run in a session of its own, SS first for its arrivals and then
FF for the chains, on four threads::

    TRACE_CORNER=SS ... $(LAYOUT_RUN) scripts/hold_trace.tcl > build/trace/cluster/hold_SS.log
    TRACE_CORNER=FF ... $(LAYOUT_RUN) scripts/hold_trace.tcl > build/trace/cluster/hold_FF.log
    ... $(LAYOUT_RUN) scripts/buffer_trace.tcl > build/trace/cluster/buffers.log

The cluster runs read ``build/prs_cluster/results/6_final.odb``, the
sign-off parasitics ``build/signoff/prs_cluster/parasitics/{SS,FF}.spef``,
the cell libraries of the matching corner, ``fakeregfile_64x64.lib`` and the
engine's slow or fast view, and the constraints in the functional mode with
the tree built. The engine runs read ``build/prs_engine/results/6_final.odb``
with ``build/signoff/prs_engine/parasitics/{SS,FF}.spef`` and the kit's four
macro libraries. Slack is at FF with the constraints' derates and 8 ps of
hold uncertainty. The worst hold slack reads +4.7 ps in the cluster and
+8.7 ps in the engine, as at sign-off, and the spine's mean arrival reads
276.6 ps at FF and 452.4 ps at SS, as in the clock arrival check. Each
session took a few seconds and under 1 GB. The bits are listed one a line in
``build/trace/{cluster,engine}/hold_bits.txt``.

The side runs below set ``TRACE_MODE`` (``flow`` or ``shift`` in place of
``func``), ``TRACE_FULL`` (chains at SS too), an empty ``TRACE_SPEF`` for the
earlier stages' databases, or ``TRACE_ESTIMATE=global_routing`` with
``TRACE_LAYER_RC`` for the global route estimates. On the engine's placed
database, which holds no hold buffers, the hold trace stops with an error.

Cluster hold padding
--------------------

On Base 3, route 15, the 3,234 bits fall into these groups by launch and
capture. "Without" is
the slack with the chain taken out, and "short" counts the bits for which
that is negative.

=====================================  =======  =====  =========  ======  ===============  ===============  =====
Launch to capture                      Buffers  Bits   Per bit    Hold    Slack FF (ps)    Without (ps)     Short
                                                       mean, max  (ps)
=====================================  =======  =====  =========  ======  ===============  ===============  =====
engine ``phv_data`` to reorder file    4,459    1,109  4.0, 12    50.0    +90.0            +38.1            35
write data                                                                (+20.9..+223.9)  (-21.5..+190.7)
``hdr_data`` port to FIFO file write   3,420    526    6.5, 8     50.0    +24.7            -58.4            512
data                                                                      (+10.4..+42.5)   (-82.4..+23.1)
output stage scan hops (``u_output``)  973      928    1.05, 4    7.2     +17.9            +4.0             176
aclk registers (``u_axi``) to table    904      143    6.3, 10    5.9     +75.9            -3.9             127
copy (``u_table``)
reorder scan hops (``u_reorder``)      304      277    1.10, 3    7.3     +25.6            +9.8             24
dispatch scan hops (``u_dispatch``)    80       74     1.08, 2    7.4     +19.7            +5.2             15
other scan hops, 13 pairs of units     90       72     1.25, 2    --      --               --               --
``u_counters`` to ``u_axi`` data       55       29     1.9, 2     5.7     +34.7            +13.1            0
reorder registers to reorder file      53       14     3.8, 8     50.0    +68 to +126      +32 to +67       0
address, read and write enables
``hdr_empty``, ``hdr_eop`` and         45       19     4.8, 7     3.1 to  +23.0 to +51.5   -16.9 to -21.5   17
``hdr_valid`` ports to FIFO registers                             5.6     (group means)    (group means)
the rest (``u_axi`` data,              79       43     --         --      --               --               --
``phv_seq``, ``phv_ready``, aresetn)
=====================================  =======  =====  =========  ======  ===============  ===============  =====

Clock arrivals without derates, mean (min..max) in ps, and the wire of the
chains from their routed shapes:

============================  ======================  ======================  ======================  ======================  =========  ==========================
Group                         Launch FF               Capture FF              Launch SS               Capture SS              Chain      Layers of the chains
                                                                                                                              wire/bit
============================  ======================  ======================  ======================  ======================  =========  ==========================
PHV returns to reorder files  108.9 (103.1..127.3)    281.3 (271.8..285.0)    167.0 (161.1..187.2)    460.8 (445.4..468.9)    38.6 um    M6 25%, M4 18%, M3 17%,
                              at the engine pins                                                                                         M5 16%, M2 13%, M7 10%
``hdr_data`` to FIFO files    port, at the spine      256.8 (249.6..275.7)    port, at the spine      408.8 (393.7..440.6)    41.1 um    M4 33%, M6 32%, M2 17%,
                              mean of 276.6                                   mean of 452.4                                              M3 14%
output stage scan hops        273.1 (267.2..280.6)    274.6 (268.4..284.3)    447.0 (443.9..454.3)    447.9 (443.9..461.0)    4.4 um     M3 42%, M2 36%, M4 20%
aclk to table copy            270.6 (269.1..273.3)    277.0 (275.0..278.0)    469.5 (467.3..472.7)    452.7 (451.0..453.5)    13.6 um    M2 41%, M3 41%, M4 17%
reorder scan hops             278.1 (270.7..285.8)    278.7 (272.9..286.0)    460.6 (452.3..468.4)    461.0 (452.3..468.4)    12.8 um    M3 45%, M4 23%, M2 16%
============================  ======================  ======================  ======================  ======================  =========  ==========================

The launch and capture of the PHV returns lie 229 um apart on average, and
those of the other groups 2 to 6 um. The engine's view adds its own tree to
the launch. On the worst PHV bit the view's ``clk`` to ``phv_data`` arc takes
179.3 ps at FF, so the data leave at about 274 ps.

The file write clocks against the plan, at FF and at SS:

================  =========  ==============================  ============================
Files             Aim at FF  Write clocks at FF              At SS, above the 80 ps floor
================  =========  ==============================  ============================
FIFO (40 ps)      236.6      257.0, 20.4 (13.0..39.0) late   36.6 (21.3..68.2)
reorder (60 ps)   216.6      280.7, 64.1 (55.2..68.4) late   87.5 (73.0..96.5)
================  =========  ==============================  ============================

The two flat groups of the Base 3 record resolve as follows. All 1,563
buffers of "slew buffer to gate", 1,357 of the 1,366 of "gate to slew
buffer", 468 of the 539 of "gate to gate", the 828 of "gate to reorder file
write data", the 144 of "engine ``phv_data`` to gate" and 99 more after slew
buffers lie on the PHV returns into the reorder files' write data, 4,459 in
all. The chains sit on either side of the write select gates and of the slew
buffers that repeat those long wires.

We also traced the same build's earlier databases with no parasitics, which
serves to name the bits but not to time them. ``4_cts.odb`` holds 5,111 hold
buffers, none of them on the PHV returns, 3,327 on ``hdr_data`` to the FIFO
files and 272 on the table copy. ``5_1_grt.odb`` already holds all 10,462.
The repair at global route therefore put in 5,351 buffers, 4,459 of them on
the PHV returns, 632 on the table copy and 93 on the FIFO write data.

Causes, one group at a time:

* PHV returns. The reorder files' write clocks stay on the leaves of the
  register tree and come 4 ps after the spine's mean, 64 ps later than the
  aim, because no tree net meets both the fast aim and the 80 ps slow floor
  (the Cluster route 3 record found the same on route 9). Read at sign-off,
  though, only 35 of the 1,109 bits need their chains and 166 fall below
  the 10 ps repair margin without them, while 4,275 buffers sit on bits that
  pass without. All of them came in the repair at global route, and we did
  not find the view under which that repair saw the bits short (see below).
* ``hdr_data`` to the FIFO files. The ports launch at the spine's mean with
  0 ps outside, and the files want 50 ps of hold, 55 ps with their derate.
  Their write clocks land 20.4 ps after the aim on average. At 12.9 ps a
  buffer that lateness alone costs about 1.6 buffers a bit, or some 830
  buffers over 526 bits, which is close to the 920 the Base 3 record counts
  over route 11. Nearly all bits (512) need their chains.
* Scan hops. The hops are 2 to 3 um long and launch and capture within a few
  ps of each other, so the chains not being reordered by clock leaf does not
  lengthen them. About one buffer a hop comes from the register's hold time,
  the 8 ps uncertainty and the 10 ps repair margin. Only 176 of the 928
  output stage hops are short without their buffer, but 858 fall below the
  margin.
* Table copy. aclk launches 6 ps before the table copy registers at FF, where
  the plan puts it 10 ps after them, and 17 ps after them at SS. Of the 6.3
  buffers a bit, 2 were there after the clock tree. The bits sit 3.9 ps short
  on average without their chains, so one or two buffers would reach the
  margin, and the other four came at global route like those of the PHV
  returns.

The repair's own log on route 15 shows how the padding came in. Its first
hold pass at global route found 207 ends short, nearly all of them reorder
file write data with up to 62 ps missing, and put in 2,343 buffers. The
log then reports that the rows beside those ends were packed, that the cells
which made way for the hold buffers cost setup (the worst setup slack went
from +43.5 to +9.0 ps), and that pass after pass was taken back. Setup
repair and hold repair then took turns for 14 more hold passes, and the
count of short ends rose to 667 before it fell, so the buffers of one pass
were padded against slacks that the cells moved by the next one had made
worse. We read this as the mechanism, but did not rerun that session with
its state printed between passes.

The PHV padding was read under other conditions, all on the final database:
in the layout flow's mode and in shift mode (no change), on the layout's own
FF parasitics (52 bits short), on global route estimates of ``5_1_grt.odb``
(49 short), at FF with the engine's slow view, and at SS with its slow view
(none short). With the fast view at SS, which the flow's corner settings do
not pair, 848 bits would be short, but their worst slack with the chains
would still be -50.5 ps, so that pairing does not explain the padding
either.

Cluster slew, timing and port buffers
-------------------------------------

On Base 3, route 15, each bit's buffers are its tree's buffers shared over
the tree's bits. A bit's reach is the routed length of the nets it passes,
and the spacing is the reach over its buffers plus one. On nets that fan out the reach counts
the whole net, so it overstates the spacing there.

=====================================  ========  =====  =====  =======  =======  ======  =======  =======================
Cause                                  Slew and  Port   Bits   Per bit  Wire um  um/bit  Spacing  Layers
                                       timing                                            um
=====================================  ========  =====  =====  =======  =======  ======  =======  =======================
PHV returns to the reorder files       6,835     32     2,953  2.83     285,282  140     45       M6 31%, M4 19%, M5 17%,
                                                                                                  M7 14%
header broadcast to the engines'       2,903     0      2,283  1.51     260,416  139     57       M7 27%, M5 27%, M3 22%
``hdr_`` inputs
table to the engines' ``tbl_`` inputs  670       0      477    1.97     80,022   255     86       M7 27%, M6 24%, M5 17%
port outputs (1,024 on ``phv_data``)   225       1,084  1,999  1.19     74,294   66      31       M4 32%, M6 25%, M2 17%
port inputs (512 on ``hdr_data``)      113       605    1,198  1.15     41,997   97      45       M7 26%, M6 22%, M4 21%
reorder registers to reorder file      251       0      3,645  1.87     13,450   170     63       M6 25%, M7 18%, M5 16%
address and write data
scan enable                            177       0      5,004  7.74     7,582    673     77       M3 24%, M6 17%, M7 16%
``scan_in`` to the engines             91        32     44     3.11     13,143   342     80       M7 35%, M5 30%
other                                  144       1      1,682  1.83     9,652    154     49       M6 25%, M4 18%, M7 17%
table copy                             5         0      16     1.56     625      169     64       M6 36%, M5 21%
in all                                 11,414    1,755
=====================================  ========  =====  =====  =======  =======  ======  =======  =======================

The register files' read data carry no repeaters. The PHV returns are named
by the engine's clock pin and the reorder registers that drive the write
select, and 6,578 of their buffers sit on the write data itself. The header
broadcast starts at the ``u_dispatch`` registers (2,812 buffers on
``hdr_data``, 2,216 bits).

* PHV returns and header broadcast. Both run 140 um a bit on average across
  the spine between the four engines and the file columns, mostly on M4 to
  M7. At 45 to 57 um a repeater they are slew repair against the 320 ps
  limit on long wires, and the Cluster route 4 record found that many of
  these land in the channels between the file columns.
* Table to the engines. The 435 ``tbl_data`` bits reach 255 um, the longest
  of all, and take two repeaters each.
* Port buffers are one a port bit, and the slew buffers on the outputs drive
  ``phv_data`` from the output stage to the edge.
* Scan enable is a single tree to 5,004 scan inputs, 7.7 levels deep.

Engine hold padding
-------------------

The Base 3 engine's 1,503 bits (slack at FF on the sign-off parasitics,
spine mean 149.7 ps at FF and 265.0 ps at SS):

=======================================  =======  ====  =========  ======  ========  =======  =====  ======================
Launch to capture                        Buffers  Bits  Per bit    Hold    Slack FF  Without  Short  Capture FF, SS (ps)
                                                        mean, max  (ps)    (ps)      (ps)
=======================================  =======  ====  =========  ======  ========  =======  =====  ======================
``hdr_data`` ports to input registers    1,505    535   2.81, 6    6.8     +30.6     -4.2     410    157.3 (153.6..162.1),
                                                                                                     277.9 (274.3..284.0)
other ``hdr_`` ports to input registers  71       16    4.4, 6     6.4 to  --        --       12     155 to 158, 278 to 282
                                                                   7.1
``tbl_`` ports to table registers        323      143   2.3, 3     7.0     +29.5     -0.5     101    150.7 (145.8..151.8),
                                                                                                     267.0 (262.2..268.3)
``rst_n``                                2        1     2, 2       5.9     +20.7     +2.0     0      144.6, 250.3
scan hops (reordered by clock leaf)      440      386   1.15, 4    4.8 to  +19.6 to  +5.8 to  34     146 to 155, 258 to 272
                                                                   8.3     +21.8     +7.0
register to register data                300      299   1.01, 2    6.7     +25.0     +12.0    0      150.5 (148.4..152.7),
                                                                                                     262.8 (256.6..267.8)
SRAM macro inputs                        122      123   1.02, 2    50.0    +25.2     +13.0    7      ``u_input`` RAM 124.0,
                                                                                                     212.5
=======================================  =======  ====  =========  ======  ========  =======  =====  ======================

Of the scan hops, 294 are in ``u_context``, 46 in ``u_phv``, 32 in
``u_input``, 21 come from the ``scan_in`` ports and the rest cross between
units. The SRAM group is 108 buffers on ``u_input`` into its RAM's
``wd_in`` and 14 on the ``u_match`` RAM's address and write enable. The
engine's ``4_cts.odb`` holds 1,632 hold buffers and its ``5_1_grt.odb`` all
2,763, so 1,131 came at global route (608 on ``hdr_data``, 192 between
``u_context`` registers and 55 on the RAM write data).

* Ports. The port registers arrive 7.6 ps after the spine's mean, which is
  what the 0 ps input delay counts from. With the register's hold, the
  uncertainty and the 10 ps margin, that takes 2.8 buffers a bit, and 410
  of the 535 bits need at least part of their chains.
* Scan hops. The chains are reordered by clock leaf, and a hop takes one
  buffer, for the same reason as in the cluster.
* SRAM inputs. The ``u_input`` RAM's clock arrives 31 ps before the
  registers that write it, which already covers most of its 50 ps hold.
  Without their buffer these bits keep +13.0 ps on average, above the margin,
  so we do not know what asked for them.

Engine slew, timing and port buffers
------------------------------------

The Base 3 engine's 3,970 repeaters, shared over their bits as in the
cluster:

===============================================  =======  =====  =======  ======  =======  ===========================
Cause                                            Buffers  Bits   Per bit  um/bit  Spacing  Layers
===============================================  =======  =====  =======  ======  =======  ===========================
RAM and file inputs (768 on ``u_input`` RAM      1,219    2,235  2.71     144     45       M5 39%, M6 27%, M3 21%
write data, 216 on ``u_phv`` file write data,
152 on the ``u_match`` RAM write data)
port outputs (``phv_data`` 1,024)                1,054    1,054  1.00     13      7        M5 44%, M3 32%
port inputs (``hdr_data`` 512, ``tbl_data``      677      679    1.00     30      15       M5 38%, M3 31%
128)
``u_context`` and other register fan-out         606      9,175  1.63     85      32       M3 29%, M4 26%, M5 19%
scan enable                                      268      6,042  6.36     154     21       M3 36%, M2 24%, M4 21%
RAM read data                                    117      206    1.23     43      18       M5 68%, M3 20%
table copy                                       29       159    1.23     69      32       M3 30%, M4 27%
in all                                           3,970
===============================================  =======  =====  =======  ======  =======  ===========================

Most of the engine's repeaters are rebuffers from timing repair, not slew
buffers. The largest group fans the ``u_input`` registers out to the RAM's
write data, at 3.4 repeaters and 119 um a bit.

What was not traced
-------------------

* We did not find which corner, view or mode made the repair at global route
  pad the cluster's PHV returns and table copy, or the engine's SRAM write
  data, beyond what sign-off needs. The repair's own session was not run
  again, and the layout tool's reports at that stage were not read.
* The earlier stages were traced with no parasitics, so only their counts
  and names are used here. The TT corner was not read.
* The slack without a chain ignores the change in slew and load when the
  buffers come out. A bit counted as short may still pass with fewer
  buffers.
* Route 11 (the base before Base 3) was not traced, so the growth of each
  group is taken from the Base 3 record's counts.
* The cluster's "other" repeaters (144) and the engine's register fan-out
  (606) were not split by cause.
* The wire of a hold group is that of its chains' own nets. The full path
  from launch to capture is given by the distance between its two ends.
