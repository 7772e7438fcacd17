Engine route 1: the clock tree, the macro clocks and hold
=========================================================

The engine was taken from placement through the clock tree and global routing
in a scratch build, with the back-end flow as it stood before commit fbb3bfb,
which carries the fixes below. The tree builder got LVT buffers from BUFx4 to
BUFx12f, no inverters, a skew bound of 25 ps and a slew aim of 60 ps. The
free ring and the macro clock pins were handled as the clock plan says: the
root gate and the six free registers stay on the clock pin, and the 17 macro
clock pins were taken off before the tree and hung on it afterwards. Repair
after the tree and at global route aims at 30 ps of setup and 10 ps of hold
at both corners.

The tree itself came out as planned::

    [INFO CTS-0901]  Latency 272.7 - 290.2 ps, skew 17.6 ps, largest slew at a register 60.0 ps, wire 12153 um
    [INFO FLW-0913] Clock: the free clock reaches the same 7 cells as before the tree

Hanging each macro clock pin on the nearest leaf net of the register tree did
not work. The slice and action tables have their clock pin at the top of an
84 um edge, 113 to 157 um from the nearest leaf buffer, so their clock came
about 400 ps after the registers (25 fF a pin at the end of a long wire), and
hold repair ran out of buffers on the key and rule registers that feed them::

    u_match.g_slice[0].u_table.u_macro/clk   572.6   clock network delay (fast)
    u_context.key_state[1]$_DFF_P_/CLK       154.1
    -230.4   slack (VIOLATED)
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5297 buffers

The fix gives each group of macro clock pins a BUFx12f of its own beside it,
fed from the tree net (below the trunk) that brings the group nearest 90 ps
before the registers' mean arrival. A net more than 40 um away is reached
through a second buffer at the net, so that the long wire does not load the
tree. The header buffer and the PHV banks then arrive 190 to 235 ps at the
slow corner, against 297 ps for the registers. The north tables still lie
over 100 um from any register and arrive with them or up to 30 ps later.

Global routing then showed the next problem, which engine-route-2.rst
follows: 49 to 66 tracks of overflow over the platform's reserve at the foot
of the slice channels and in front of the header buffer.

=============================  ===================  ===================
Figure                         Macros on leaf nets  Macros on own buffers
=============================  ===================  ===================
Cells after the tree           27,131               25,382
Setup WNS after the tree       +29.9 ps             +58.1 ps
Hold WNS after the tree        -230.4 ps (fast)     -4.7 ps (fast)
Hold buffers after the tree    5,297, limit hit     3,840
Cells at global route          not run              26,613
Setup, hold at global route    not run              +53.9, +10.0 ps
Global-route overflow          not run              49 tracks on 49 edges
=============================  ===================  ===================

Not run: detailed routing, extraction and sign-off.
