Base 5: spare gates at both levels
==================================

Base 5 is Base 4 with spare gates designed in, on the same frozen RTL,
outlines, pins, macros, constraints and margins. The plan's section Spare
gates gives the mix, the groups and how they are placed. Three fixes came
with it, each from a run that missed a bar.

Spares
------

The groups go in after global placement, before the first repair, as a
cover of the placed logic cells (``flow/common/spares.tcl``,
``spare_sites.py``). From ``make cell-breakdown`` on the final databases:

=======  ======  ======  =====  ===========  =====================================
Level    Radius  Groups  Cells  Share        Cells without taps and spares
=======  ======  ======  =====  ===========  =====================================
Engine   25 um   21      462    1.9%         23,243
Cluster  45 um   20      440    1.8%         24,277
=======  ======  ======  =====  ===========  =====================================

The first engine build covered 45 um with 10 groups of the first mix (two
AOI21 and two OAI21 a group). A trial of the revision's patch on the kit
update of that base needed ten OAI21 and spread over six groups up to 135 um
apart, and missed setup by 836 ps at SS (record Metal ECO 1). The engine's
groups therefore cover 25 um and the mix gives AOI21 and OAI21 three each.

The spares' inputs are tied low and never switch: they cost leakage alone.
At sign-off's power corner, the engine's standard cells take 6.20 mW at the
workload (Base 4: 6.29) and the cluster's 8.37 mW (7.75); the cluster's rise
comes with its 167 more hold buffers and 62 more slew and timing buffers, not
with the spares, whose 440 LVT cells leak some 2 uW by the Liberty's leakage
figures.

Fixes
-----

* Engine hold into the action RAMs' address pins. With spares, the first
  engine base signed off at +68.1 ps setup and -4.1 ps hold at FF, on
  ``u_match.rule_index[5]`` into ``u_action_high`` ``addr_in[5]``, which the
  flow's final extraction gave +7.0 ps: the north tables' clock comes 145 um
  from the tree, and the flow reads those pins up to 11 ps better than
  sign-off. Two tries that padded every macro pin cost too much: a recovery
  margin of 20 ps kept 1,702 hold buffers, and 12 ps more hold uncertainty on
  the macros' clock pins (flow only) 2,061. The route stage now buffers each
  macro input that the global-route estimate leaves within 16 ps of hold at
  FF, after the router's own calls, and routes again (43 buffers). Hold at
  sign-off: +2.7 ps.
* Cluster reorder files. The first cluster build on the spare engine took
  3,977 hold buffers, 1,877 of them on the PHV returns into the reorder
  files: the files' leaves landed 33 ps after the spine's mean at FF (3 ps on
  route 24), 281.5 ps against 248.5. A reorder file whose leaf lands more
  than 10 ps after the mean is now fed like a FIFO file, aimed at the mean
  (all 16 did; they land at 248.9 to 252.9 ps). Hold padding: 2,464.
* The engine's flow kept 1,322 hold buffers after these (Base 4: 1,400).

Results
-------

Sign-off of the working tree (``runs/excerpts/engine-signoff-8.txt``,
``cluster-signoff-6.txt``):

==============================  =================  =================
Figure                          Engine             Cluster
==============================  =================  =================
Verdict                         SIGNOFF PASS       SIGNOFF PASS with the record renewed
Setup, SS                       +70.9 ps           +89.6 ps
Hold, FF                        +2.7 ps            +0.7 ps
Placed cells without taps       23,705             24,717
Hold padding                    1,322              2,464
Slew and timing buffers         2,145              5,907
Standard-cell power, workload   6.20 mW            8.37 mW
IR drop                         0.51%              2.25%
==============================  =================  =================

What was not done: the cluster's hold at FF is thinner than Base 4's
(+0.7 ps against +1.7 ps), and the spares' coverage is judged at global
placement only, not again on the final layout.
