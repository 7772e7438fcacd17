Threshold flavour mix and banned cells
======================================

``scripts/vt_share.py`` counts the placed standard cells of a level by the
kit's flavour suffix (``_L``, ``_R``, ``_SL``), leaving taps, fill and decap
cells and macros out, and holds SLVT to the specification's 35% of cells. It
also fails on any instance, fill included, whose cell matches a pattern of
``BANNED_CELLS``. The base build bans ``HB*``, since hold repair must not use
the delay cells, and after the kit update the list becomes ``*xp*``. The DEF
is written from the level's database, so a stale DEF beside it is never read.

Runs
----

``make check-vt-engine check-vt-cluster`` on the placed databases:

=========  ======  =====  =====  =====  ==============
Level      Cells   SLVT   LVT    RVT    Banned (HB*)
=========  ======  =====  =====  =====  ==============
Engine     21,262  0.7%   99.1%  0.2%   none
Cluster    46,281  3.0%   80.5%  16.5%  none
=========  ======  =====  =====  =====  ==============

The cluster figures agree with the flow's own placement summary
(``flavour_SL_pct 3.0``, ``cells 46281``). A first run of the cluster check
read the database while the cluster flow was writing it again, and gave
40,671 cells and 5.8% SLVT from the earlier placement.

Bad inputs
----------

``tests/cases/slvt_heavy.def`` places four cells, two of them SLVT, and fails
at 50%. The engine's own placement fails against the kit update's list::

    FAIL vt_share: engine (3_place.def): SLVT 0.7% of 21262 cells (limit 35%), LVT 99.1%, RVT 0.2%, 10959 banned instances of 67 cells matching *xp* (3280 INVxp33_ASAP7_75t_L, 1345 OAI22xp33_ASAP7_75t_L, 1050 AOI22xp33_ASAP7_75t_L, 601 INVxp67_ASAP7_75t_L ...)

Not checked
-----------

The routed levels have not been counted yet. The count is by cells, as the
specification states it, not by area.

Final layouts
-------------

On the final DEFs, in a clean clone of commit 1680472::

    PASS vt_share engine (6_final.def): SLVT 0.6% of 24012 cells (limit 35%), LVT 99.3%, RVT 0.2%, no cell matches HB*
    PASS vt_share cluster (6_final.def): SLVT 8.7% of 34324 cells (limit 35%), LVT 90.8%, RVT 0.4%, no cell matches HB*

The cluster's share rose from 3.0% at placement to 8.7% through the repairs
after the tree and on the routes (``runs/cluster-route-2.rst``).
