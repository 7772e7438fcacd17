Engine placement 2: shortened decode, flow to placement in CI
=============================================================

The RTL at commit 625ea02, with the stage four and five paths shortened,
was run with ``make ci-engine`` from a fresh clone of commit 08a4f1c. The
whole target (synthesis, floorplan, placement, checks in the flow, func and
shift modes, the floorplan target check, the equivalence proof, the timing
report and the DEF) took 50 s of wall time on four threads.

====================================  ===================
Figure                                Value
====================================  ===================
Cells after synthesis                 17,790 (6,044 registers)
Cells after placement                 21,365 (no taps, fill or macros)
Cell area after placement             3,380 um2
Core                                  139.536 x 209.520 um (1.50)
Utilization, macros and taps in       52.4%
LVT / RVT / SLVT                      99.0 / 0.2 / 0.8% (RVT: the 43 clock gates)
Worst setup slack, slow corner        +56.3 ps, no negative slack
Worst setup slack, fast corner        +163.2 ps
Worst hold slack, fast, ideal clock   -11.8 ps (not repaired before the tree)
Scan                                  8 chains, 701 flops at most, all 5,601 flops
Equivalence with the RTL              proved, scan_en held at 0
====================================  ===================

The worst paths now run from ``u_context.decision`` through the byte select
of the extractions into ``u_context.bank_data``. The select bits fan out to
about 185 pins through a three-stage buffer tree::

    u_context.decision[20]/QN                  89.2
    ... select logic, BUFx6f x2, INVx4 ...    600.3
    u_context.bank_data[135]/D                833.1   required 889.4   slack +56.3

Not checked: hold repair, the clock tree, routing, IR drop and sign-off.
The timing views were written from this placed database, with ideal clocks.
