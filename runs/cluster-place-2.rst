Cluster placement 2: repeaters, tie cells and the phv_ready paths
=================================================================

The cluster was placed again on the RTL after commit f60461e with the flow
of cluster-place-1.rst, with ``make cluster-timing CLUSTER_ENGINE_BUILD=0``
on four threads, and globally routed by hand with the platform's layer
reserve (a quarter of every layer). The engine's placed views were replaced
by those of its routed database while these runs went on, and the runs from
the third column of the table at the end on used the routed ones.

Where the cells came from
-------------------------

The placed cluster had 45,873 cells against 12,359 after synthesis, and the
global route overflowed by 23,516 tracks, most of it vertical at the mouths
of the reorder buffer's pin channels and horizontal along their columns. The
worst setup slack on the global routes was -548 ps, because detours took the
long buses round the crowded channels. Counting the buffers by the cell that
drives each tree gave 31,811 buffers::

    26,924  named by global placement's own repair (timing-driven placement)
     3,300  named by the slew and length repair after it
     1,587  port buffers
      8,552 of all behind the engines' phv_data pins, 12,800 behind the
            inverters after the dispatch copies and the output register,
            4,875 behind the first rank of the reorder buffer's write select

Two settings of the layout program put them there. Global placement repaired
the netlist while it spread the cells and buffered the PHV returns on paths
with 330 ps of slack (engine pin, three buffers, AOI22, three more, NAND2,
two more, register file, 328 ps to spare). With that repair off, the slew
repair after it still added 25,391 buffers, 12,965 of them for wire length
alone, because without a sign-off aim the program cuts long nets against
crosstalk, which no limit of the project asks for. The aim of timing by
tables (``tools/cluster_layout.tcl``) brought that repair down to 4,829
buffers on the same placement.

Setup repair did the same when a path missed by about 100 ps or more: in one
step it sized the whole spine again and inserted 26,767 to 36,275 buffers,
mostly pairs of small inverters, and the overflow went back up to 15,304.
Limited to sizing and swapping cells (``SETUP_MOVE_SEQUENCE``), it closed the
same placement with no buffer at all, 13,552 cells resized and +28.6 ps left.
The repair tables are in ``tools/log_excerpts.rst``.

The flow's tie repair gave every write mask pin of the 24 register files a
tie cell of its own, 1,536 cells in the pin channels. One tie cell now serves
each file, kept by dont_touch, since the slew repair otherwise parts them
again. The floorplan's first repair ran before any cell was barred and took
17% of the cells to RVT, which the outline hook now bars first.

The paths that were left
------------------------

With the repeaters gone the paths that truly miss showed, all of them from a
port or an engine pin across the spine in one cycle. Each was mended in the
RTL, one commit each, and the cluster testbench passes its eleven runs after
every one.

==============================================================  =========  ========
Path (slow corner, before repair)                               Slack      Commit
==============================================================  =========  ========
phv_ready, read pointer incrementer, 16 register file raddr     -13.6 ps   6cdbd39
hdr_valid, FIFO count adder, hdr_ready                          -152.3 ps  1a03006
NE engine hdr_ready, FIFO read pointer, ren and sideband        -148.8 ps  40ca29e
phv_ready, FIFO's delivered count at the west end               -117.7 ps  84d8ebe
count_q[1] to count_q[31], 32-bit carry chain of 26 gates       -168.5 ps  937b2cb
NE engine hdr_ready, sideband select folded back by synthesis   -135.6 ps  bec149f
==============================================================  =========  ========

The phv_ready path into the reorder buffer's 16 read addresses still misses
by about 60 ps before repair, since phv_ready comes 425 ps into the cycle
and fans out over 155 um. Sizing closes it.

Global route of the placed cluster
----------------------------------

On the same probe, the overflow that was left sat over the reorder buffer's
two outer columns, on M6, which is the only horizontal layer over the files.
The read data that runs east to the output register and the east engines'
returns crossed there at the height of the files. The PHV ports now stand
above and below the files, on M4 and M6 (``pins.tcl``), so these wires leave
the channels upward and downward. The flow's later stages are in
cluster-route-1.rst.

=======================================  ===========  ==========  ==========  ==========
Figure                                   First run    Aim, no     Repair by   Ports off
                                                      GPL repair  path        the files
=======================================  ===========  ==========  ==========  ==========
Cells after placement                    45,873       20,589      20,445      20,716
Cell area (um2)                          4,709        2,688       2,771       not kept
Setup WNS, slow                          -13.6 ps     -202.4 ps   +38.5 ps    +55.2 ps
Global-route overflow (tracks)           23,516       2,338       751         859 (1)
Setup WNS on the global routes           -548.2 ps    -254.9 ps   -391.3 ps   see (1)
=======================================  ===========  ==========  ==========  ==========

(1) After the clock tree and the flow's repair on the global routes, with
the platform's reserve, in cluster-route-1.rst. The probe's slack on global
routes is before any repair, and the -391 ps came from one weak NAND2 of the
write select driving a detoured wire, which the slew margin now covers.

Not checked here: hold (repaired after the tree), the electrical limits on
the global routes, and the engine's own port drivers. The engine's phv_data
outputs are weak drivers in its timing view (150 ps of transition into
23 fF, 297 ps into 46 fF, the largest load it allows is 92 fF), so the
100 um from each engine pin to the write select needs about two repeaters
on each of 4,096 nets. A BUFx6f or stronger port buffer in the engine would
drive them alone.
