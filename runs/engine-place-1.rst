Engine placement 1: RVT from the floorplan, and the action decode path
=====================================================================

The first full RTL of the engine (commit f4d5fe9) was taken through floorplan
and placement, with the flow as it stood just before commit fc3e7b9, which
carries the fix below. Timing met the placement target, but the flavour mix
did not have LVT as the main flavour::

    cells 22831
    flavour_L_pct 53.2
    flavour_R_pct 40.9
    flavour_SL_pct 5.9
    setup_wns_slow_ps -0.9

The netlist left synthesis with 94% LVT. The flavour report of each stage
showed 92% RVT right after the floorplan, so the swap came from the timing
repair that the floorplan stage makes before any stage bars a cell. With no
wires yet, the unbuffered ``phv_ready`` enable net looked 19 ns late, and the
repair resized most cells to RVT, which placement then only partly undid.
The fix bars the flow's cells (``DONT_USE_CELLS``, RVT among them) at the
start of the floorplan, in ``flow/prs_engine/outline.tcl``.

========================  ===========  ==========
Figure                    Before       After
========================  ===========  ==========
Cells placed              22,831       22,349
LVT / RVT / SLVT (%)      53 / 41 / 6  93 / 0 / 6
Worst setup slack (ps)    -0.9         -42.9
Total negative (ps)       -0.9         -1267.5
========================  ===========  ==========

The worst slack after the fix was within the placement target of -47 ps,
but every one of the 20 worst paths ran from the read data of the action
table ``u_match.u_action_low`` through a ripple chain of about twelve full
adders into ``u_context.decision``::

    u_match.u_action_low.u_macro/rd_out[40]    239.8   (read, 10% derate)
    ... 12 x FAx1, buffers ...                 811.2
    u_context.decision[49]/D                   918.9   required 876.1   slack -42.9

The cause is RTL depth: the decode of the action word (cursor plus shift,
key and extraction positions) shared the cycle of the table read, where the
plan gives the read its own registered cycle. No layout setting was swept.
The RTL was changed in commit a9e9aaa ("Shorten the engine's stage four and
five paths"), measured in engine-place-2.rst.

Not checked here: hold (no clock tree yet), routing, and sign-off.
