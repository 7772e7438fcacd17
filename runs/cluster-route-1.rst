Cluster route 1: clock tree, global route and GDS
=================================================

The placed cluster of cluster-place-2.rst was taken through the clock tree,
global and detailed routing, fill and the GDS with the engine's routed views
and GDS, on four threads (``make cluster-gds CLUSTER_ENGINE_BUILD=0``). From
placement to GDS it takes about five minutes. All runs here are on the RTL of
commit 420d0fc. The picture ``runs/cluster-layout.png`` is the final layout,
written by ``make cluster-final-picture``.

Clock tree
----------

The tree builder balanced the engine pins against the engines' insertion
delay (about 290 ps at the slow corner), and put the register files on the
engines' macro tree, ahead of the spine's registers, until each file got a
clock buffer of its own before the tree. Hung afterwards on nearby nets of
the register tree instead, the FIFO's files came out between 281 and 624 ps
against an aim of 455 ps, because near the west end the tree offers only its
leaves and a few of them carried several files. In the last run::

    [INFO FLW-0932] Clock: 3786 clk registers at 469.8 ps on average (458.5 to 482.3), 187 aclk registers at 239.8, engine pins at 196.7 200.0 194.3 204.0, slow corner
    [INFO FLW-0935] Clock: 12 buffers at the aclk root bring its registers to 463.4 ps on average
    [INFO FLW-0933] Clock: 24 register file buffers drive at 454.4 to 467.3 ps at the slow corner

After the tree, paths from the ports into clock gates missed by far, because
a gate stands 125 to 140 ps ahead of its registers and wants its enable up
to 100 ps before that: hdr_valid into the DROPPED counter's gate (-369 ps)
and phv_ready into the output register's gate (-52 ps, and -174 ps with one
gate for each 64-bit slice). The counters' events are now registered
(d3a62f3), and the output register's gate follows the registered read_valid
while phv_ready only selects the new PHV at the flops (420d0fc). The bench
passes its eleven runs after each.

Global route
------------

The first global route overflowed by 1,536 tracks, and the flow's repair on
the global routes then failed the stage. Its slew repair buffered every net
that runs into or over an engine, 14,957 nets, which the layout program asks
of nets near hardened blocks although no limit of the project does. It put
45,251 buffers into 31,819 nets, and the route that followed stopped on
congestion (100,990 tracks over). The lines are in ``tools/log_excerpts.rst``.

On the same routes before that repair the worst setup slack was -9.5 ps, and
after it -921.6 ps. The cluster's own ``repair_global_route.tcl`` repairs
slew and load on the nets that need it alone (slew over 192 ps on the global
routes, 40% under the limit, about 1,000 nets), with all other nets held, then
setup and hold, routes everything again and mends hold once more.

The overflow that was left lay on M6 over the reorder buffer's outer columns
(1,174 of 1,979 tracks), where the read data ran east at the height of the
files. With the PHV ports above and below the files it fell to 859. The
AXI4-Lite and scan input buffers had stood 210 um from their ports at the
ends of the engine channels, and their port nets broke the slew limit. The
channels now keep their rows, so the buffers stand beside the ports, which
took the slew violations on the global routes from 64 pins to 11. A tenth of
M3 to M6 in reserve instead of a quarter, as the engine's flow keeps, took the
overflow of the same routes to 4 tracks (M6 alone at 0.15 gave 75).

The last global route ends with 16 tracks over the reserve on 16 edges, all
with free tracks. It was taken to detailed routing as it stood, and the
router finished with no violation.

Results
-------

===========================================  ==============  ==============
Figure                                       First routed    Final
===========================================  ==============  ==============
Cells (no fill, tap or macro)                33,606          37,033
Cell area (um2)                              4,735           5,009
Utilization                                  75.3%           75.5%
Hold buffers                                 11,760          12,731
Setup WNS, slow, global route                +12.0 ps        +21.5 ps
Setup WNS, slow / fast, final (sign-off)     +33.3 / +166.4  +18.1 / +159.2
Hold WNS, fast, final (sign-off)             +5.4 ps         +7.1 ps
Global-route overflow at the end (tracks)    16              16
Detailed-route violations                    0               0
One-site gaps, FILLERxp5                     0, 0            0, 0
Pins over their slew limit, slow corner      14              3
===========================================  ==============  ==============

The sign-off command on the final layout (``--only slack,electrical,clocks,
placement,routing,macros,grid,antenna``) passed slack in both modes at every
corner (setup +18.1 ps at the slow corner, hold +7.1 ps at the fast one),
clocks (latency 456 ps, skew 35 ps, port skew 18 ps, clock slew 43 ps at the
typical corner), routing (no marker, open or short), placement, the grid and
the macros, and failed electrical::

    fail slew/func/SS: 3 pins over; worst _20105_/A 0.3659 ns (at most 0.32), _20111_/A 0.3492 ns (at most 0.32)

All three are nets of the write select from a BUFx6f at x 246 um to a NAND2
at x 133 um, at the height of the files, routed 195 to 202 um long.

The first routed layout had 14 pins over the slew limit at the slow corner,
the worst on nets from a BUFx6f to a NAND2 of the reorder buffer's write
select, 100 um apart at the height of the files, whose routes came out 214
and 236 um long::

    fail slew/func/SS: 14 pins over; worst _21836_/B 0.4065 ns (at most 0.32), _19841_/A 0.388 ns (at most 0.32)

Repairing the nets over their limit on the global routes took that to 6, and
taking every net over 192 ps to 3. A second such repair after the full global
route also left 3 at the slow corner, cost 10 ps of setup and left 166 tracks
of overflow, so it was not kept.

Not checked: IR drop, power, DRC and LVS, the constraint checks of the whole
run, equivalence of the final netlist, and flat timing with the engines' own
parasitics. Hold takes about 12,700 buffers, a third of the cells, most of them
on the register files' write data (the FIFO's from the header ports, the
reorder buffer's from the engines' outputs, which the engine's view launches
up to 115 ps before its longest clock path). The scan chains stay in the order
of their stitching by place, since the shared chain reordering after the tree
traces only chains that start at bit 0.
