Cluster route 2: scan budgets, the scan enable tree and repair on the routes
===========================================================================

The cluster of ``cluster-route-1.rst`` was taken from synthesis to GDS four
more times on the frozen RTL (commit 2355de9) and the engine's routed views,
on eight threads (``make cluster-gds CLUSTER_ENGINE_BUILD=0``). Each run takes
about 20 minutes, most of it in detailed routing. The runs answered three
findings of the first pass: the multicycle exceptions on the scan ports had
no proof, three nets broke the slew limit after detailed routing, and the
setup margin was 18 ps.

Scan ports without exceptions
-----------------------------

The constraints gave the scan ports ten functional cycles outside the shift
mode. Rather than prove that, the scan ports are now timed at the functional
clock like the engines' own scan ports, and the exceptions are gone. Route 3
took 300 ps outside for all of them and showed what that costs::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_engine_ne (rising edge-triggered flip-flop clocked by clk)
    ...   load_slew113795/Y (BUFx12f_ASAP7_75t_L)   1086.7 arrival
    -125.7  library setup time                       948.0 required
    -138.7  slack (VIOLATED)

Each engine wants ``scan_en`` and ``scan_in`` about 130 ps before its clock
pin, which the tree reaches some 280 ps ahead of the spine's registers, and
``scan_en`` reached the engines at the far ends of the buffer chains that
serve the spine's 4,100 scan flops, 600 ps from the port. Both sign-off modes
hold ``scan_en`` by case analysis, so only the flow times it. The fixes were:

* In the flow mode ``scan_en`` is taken as settled at the mean clock arrival
  (route 4).
* ``before_resize.tcl`` splits the ``scan_en`` net beside the port into one
  buffer for the four engine pins and one for the spine (route 5 on).
* With the split, route 5 showed the scan inputs of the south engines 124 ps
  short after the tree, 400 um from the north edge. The scan inputs now get
  150 ps outside and the outputs 300 ps (route 6), which the engines' own
  budget of 443 ps outside each engine leaves once the wire is paid.

Repair on the detailed routes
-----------------------------

``repair_routes.tcl`` runs after detailed routing. It extracts the routes,
buffers the nets within 15% of the slew limit alone, repairs setup and hold
once more with 5 ps of hold in hand, places only new and resized cells,
routes the changed nets again and fills the rows. In route 3 it put 115
RVT buffers and two HB cells into the layout, because the routing stage sets
no cell list of its own. A ``set_dont_use`` of the flow's list fixed that,
and the write path through those slow buffers went from -15.6 ps back to
positive. Route 4 repaired slew alone and ended with -7.6 ps of hold at the
fast corner, so the script now repairs setup and hold as well.

Route 5 did not converge in detailed routing: 74 violations after the first
pass and 29 after a second, all in one 50 um square beside the reorder buffer
at (180 to 220, 260 to 300) um, mostly shorts and end-of-line spacing. That
square held 2,550 of the 9,500 buffers that the slew repair on the global
routes had put in at a 40% margin (an aim of 192 ps). With the post-route
repair in place that margin no longer has to cover the router's detours, so
it is now 25% (240 ps). A probe to global route on four threads gave 1,848
nets repaired instead of 3,253, an overflow of 5 tracks instead of 15, and
+12.0 ps of setup.

Results
-------

==============================  =========  =========  =========  =========  =========
Figure                          Route 3    Route 4    Route 5    Probe      Route 6
==============================  =========  =========  =========  =========  =========
Scan budget in / out (ps)       300 / 300  300 / 300  300 / 300  150 / 300  150 / 300
Slew margin on the placement    40%        40%        40%        25%        25%
Stage reached                   GDS        GDS        route      global     GDS
Global-route overflow (tracks)  4          4          15         5          4
Router violations               0          0          29         --         0
Setup WNS, slow (ps)            -138.7     -3.3       --         +12.0      +3.4
Hold WNS, fast (ps)             +7.7       -7.6       --         +9.0       +10.1
Cells                           36,073     37,021     --         36,645     38,013
SLVT share                      8.2%       24.9%      --         22.7%      23.2%
==============================  =========  =========  =========  =========  =========

Setup and hold are the flow's on the extracted routes, in the flow mode, in
which ``scan_en`` is free. In route 6 the repair on the routes buffered 57 nets
over 272 ps, changed 498 cells and routed 812 nets again, and both detailed
routing passes ended with no violation. The worst setup path in route 6 runs
from ``phv_ready`` (425 ps outside) into the read address of the reorder
buffer's files, which follows ``phv_ready`` through a select that fans out to
all sixteen files.

The SLVT share rose from 3% to 23%: the repair after the tree swapped cells on
the long scan paths to the engines and on the reorder buffer's read and write
paths. It stays under the 35% limit.

Hold buffers
------------

Route 6 holds 11,110 hold buffers. Followed forward to the first cell that is
not a hold buffer, 4,911 end at register file write data, about 2,300 at the
NAND2 cells of the reorder buffer's write select ahead of those pins, and
1,800 at flops (D and SI). The reorder buffer's write data came out with
28.5 ps of setup and 4.2 ps of hold on route 1, so its window is narrow both
ways. Clocking the files earlier would trade the buffers' delay for the same
setup loss, and the FIFO's files sit on port paths whose registers must stay
within the port skew limit. A register stage between the engines' outputs and
the reorder buffer would remove most of them, at one cycle of latency. That is
an RTL change after freeze and has not been made.

Sign-off of route 6, and routes 7 and 8
---------------------------------------

The whole sign-off run on route 6 passed slack in both modes at every corner,
the clocks, routing, LVS, DRC and the mutants, and failed five checks::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
    error synth/build: files.synth: there is no file build/prs_cluster/results/1_synth.v
    fail final/test=workload: fails from seed2, ones: %Error: prs_engine.sv:297: Assertion failed in prs_cluster_tb.dut.u_u_engine_se.beat_room
    fail drop/VDD: 3.3639 % (at most 2.4), 23.5 mV at u_reorder.g_slice[5].u_regfile.u_macro (148.74, 308.832)
    fail slew/func/SS: 3 pins over; worst load_slew133124/A 0.3487 ns (at most 0.32)

* The AXI4-Lite responses are OKAY or SLVERR, so their low bit is always 0:
  listed under ``[[allow]]``.
* The configuration named the flow's netlist where synthesis writes
  ``build/prs_cluster/synth/prs_cluster.v``: corrected.
* The engine's two assertions fired at time 0 of the gate-level runs from a
  random start, in which the cluster's reset registers start high and the
  engine's too, before any reset. They are now armed by the first low
  ``rst_n`` at the engine pin, through a register that synthesis drops, so the
  engine netlist is unchanged (the same file, by its hash).
* The drop was local to the register files: standard cells beside the worst
  file sat at 3 to 4 mV, the file itself at 23.5 mV. Each file draws about
  11 mA through its eighteen M4 rails, and the core's M5 straps crossed a file
  once or twice, one via a rail. The files now get M5 straps of their own every
  1.8 um, four to five vias a rail (``pdn.tcl``).
* The three slew misses were on buffers that the repair on the routes had put
  in and routed last. The repair now runs in rounds, each with slew, setup and
  hold, until nothing misses (three at most).

Route 7 took the straps and the rounds with slew alone after the first round.
Its second and third rounds put BUFx2 and BUFx3 cells on the reorder buffer's
write select whose new routes were long, one of them 139 ps, and setup fell to
-12.2 ps. Route 8 repairs setup and hold in every round. Both keep the global
routes of route 7 (2 tracks over).

=================================  =========  =========
Figure                             Route 7    Route 8
=================================  =========  =========
Nets over 272 ps, rounds 1 to 3    79, 7, 4   79, 7, 2
Setup WNS, slow, flow (ps)         -12.2      -3.1
Hold WNS, fast, flow (ps)          +8.6       +9.1
Cells                              34,297     34,324
SLVT share                         8.8%       8.7%
=================================  =========  =========

The flow's figures are in the flow mode, with ``scan_en`` free; the sign-off
run on route 8 is in ``runs/cluster-signoff-1.rst``. A clean clone of commit
2c4cc00 rebuilt route 8 from synthesis with the same DEF, byte for byte.
