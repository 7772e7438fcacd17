Engine route 2: overflow at the pin edges, and hold on the scan chains
======================================================================

After engine-route-1.rst the engine met timing at global route but overflowed
the router's reserve, and it carried some 5,000 hold buffers. Both were
worked in a scratch build, judged at global route each time, before commits
11a5889 and fbb3bfb. Detailed routing was started only once the overflow was
gone.

Overflow
--------

The congestion reports put every overflowing gcell edge in two places. The
first was the foot of the channel between S2 and S3, and the tables above
it, where the slice words of the west channel cross to the AND gates on M6,
the only free horizontal layer over a table::

    _07109_: u_match.g_slice\[1\].u_table.u_macro/rd_out[40] _21870_/B
    comment: capacity:6 usage:7 congestion:1
    bbox = (55.8600, 127.6800) - (56.4300, 128.2500)

The second was the strip in front of the header buffer's east edge, where
each line has about 530 pins on 47 um and the wires run north and south on
M3 and M5. The fixes, in the order they were tried:

===============================================================  ==================
Change                                                           Overflow (tracks)
===============================================================  ==================
First route, one row of seven tables, four 5 um channels         66
Soft blockages below the channel mouths                          41
Action tables stacked in the sixth column, three 13 um channels  25
Port strip under the header buffer 16.2 um in place of 10.8      11 to 27
Reserve of M3 to M6 a tenth in place of a quarter                0
===============================================================  ==================

A band held to 40% density and a cell-free strip in front of the header
buffer were tried as well. Neither helped, and both were dropped. The last
two steps only moved the overflow from run to run by a dozen edges, because
the hold buffers that repair adds at global route land in the same strip.
With every edge short by one track and every one of them holding free
tracks (``all have free tracks``), the reserve of M3 to M6 was lowered for
the detailed router, which routed the engine with no violation in 6 s. M2,
where the cells' pins are reached, keeps its quarter. After the repair at
global route a full route is run again, which spreads the last track of
overflow that the incremental routes leave.

Hold
----

More than half the hold buffers were on the shift paths. The chains were
stitched by place before the tree, so neighbours often sat on branches about
25 ps apart::

    hold buffers by what the last one drives: chain 832 macro 3 logic 60 reg_D 600 reg_SI 2340

Ordering each chain again after the tree, leaf net by leaf net, keeps 5,474
of the 6,044 shift paths on one clock net. The hold buffers after the tree
fell from 3,282 to 1,820, and the cells at global route from 26,102 to 24,591.
Moving the ``hdr_`` port registers' gate up the tree to save their input hold
buffers was also tried; it moved as many buffers onto the paths from those
registers to the skid registers, and was dropped.

Global route also took the buffer off ``phv_ready`` into the enable tree
behind it, which sign-off's electrical check fails. The port buffers are now
kept as placed.

=============================  ===================  ===================
Figure at global route         Before               After
=============================  ===================  ===================
Cells                          26,613               24,438
Setup WNS, slow                +53.9 ps             +63.0 ps
Hold WNS, fast                 +10.0 ps             +10.4 ps
Hold buffers (tree, route)     3,840 + 1,269        1,872 + 769
Overflow                       49 tracks            0
Detailed route violations      not run              0
Setup, hold after extraction   not run              +64.3, +9.8 ps
=============================  ===================  ===================

The ordering then read the chains from their record, which a repeated tree
stage had already rewritten, so the scratch runs after the first one here
stitched some chains wrongly (engine-final-1.rst tells how this was found).
Their hold-buffer counts are therefore approximate. The committed flow traces
the chains in the database, and its figures are in engine-final-1.rst.

Not run here: sign-off, which engine-final-1.rst records on the committed flow.
