Cluster placement 1: scan ports, reorder buffer channels
========================================================

The cluster RTL at commit 2576ced was synthesized with the engine as a hard
macro and placed with ``make cluster-timing CLUSTER_ENGINE_BUILD=0`` on four
threads (about 40 s from synthesis to the placement report). The engine came
in by the abstract and slow and fast views that the engine flow wrote from
its placed database (142.128 x 211.680 um, pins on M3 and M5 along one
edge). Before those views existed the floorplan was tried on a stand-in
abstract of the planned size with all pins on M5. That stand-in is not kept,
and figures from it are marked as such below.

==========================================  ==================================
Figure                                      Value (last run)
==========================================  ==================================
Cells after synthesis                       12,359 (3,933 registers)
Cells after placement                       41,434 (no taps, fill or macros)
Cell area after placement                   4,580 um2
Core                                        296.244 x 587.250 um (1.98)
Channel between engine columns              11.988 um
Spine                                       159.890 um tall
Utilization, engines, macros and taps in    75.2%
Worst setup slack, slow corner              -50.4 ps (TNS -69.1 ps)
Worst setup slack, fast corner              +156.3 ps
Worst hold slack, fast, ideal clock         -36.2 ps (not repaired before the tree)
Scan                                        7 clk chains of 536 flops at most, 1 aclk chain of 187
Grid                                        both supplies connected (PSM-0040)
==========================================  ==================================

What each run changed
---------------------

=====  ==========================================  =========  ==========  ===========  =======
Run    Change                                      WNS (ps)   TNS (ps)    GR overflow  Cells
=====  ==========================================  =========  ==========  ===========  =======
S1     stand-in abstract, reorder columns 4 high   +18.6      0.0         1,775        22,220
S2     stand-in abstract, reorder columns 2 high   +5.1       0.0         1,458        22,166
R1     engine views, scan ports on 380 ps          -100.5     -490.2      not run      40,671
R2     scan ports at the tester's 10 ns shift      -40.5      -40.5       40,643       46,281
R3     reorder channels 14 to 22 um                -70.2      -167.8      13,085       41,498
R4     aclk scan port on the AXI4-Lite budget      -50.4      -69.1       not run      41,434
=====  ==========================================  =========  ==========  ===========  =======

GR overflow is a global route of the placed database by hand, with the
platform's layer adjustments, since the flow does not route before the
clock tree. S1 and S2 ran on an earlier, uncommitted state of the RTL.

In R1 the engines' own scan pins set the worst paths. The cluster passes
``scan_in[31:0]`` and ``scan_out[31:0]`` straight to the engines, and the
constraints gave them the functional clock with 380 ps outside. From the
SW engine to the north edge that is more than 400 um::

    u_engine_sw/scan_out[5]     261.9   (engine clock to output)
    ... ten BUFx6f/BUFx16f ...  512.8
    scan_out[5]                 635.5   required 535.0   slack -100.5

The tester shifts at 10 ns in every mode, so outside the shift mode the
scan ports now get ten clk cycles with 3,000 ps outside (R2). The aclk scan
port reaches no engine and its multicycle matched no path in the sign-off
check, so it keeps the 945 ps AXI4-Lite budget instead (R4).

The reorder buffer's register files first stood in columns of four, 112 um
tall, in the middle of the spine. The PHV returns and the read data then had
only M6 to cross them, and the channels overflowed horizontally (S1). In
columns of two, 56 um tall, the traffic passes above and below them (S2).
With the engine's real views the overflow moved into the four pin channels
and ran vertically (R2, 40,643): each channel holds the pins of four
register files, about 800 signals, and they can leave it only upward or
downward on M3, M5 and M7. With the router's 25% reserve a 14 um channel
has about 650 usable vertical tracks on these layers, a 22 um one about
1,000, and the overflow fell to 13,085 (R3). What is left sits in the east pair's channel, under the PHV
pins of the east engines and beside the output stage.

Worst paths and their cause
---------------------------

After R4 three endpoints miss, all in the input FIFO's counters, and all
start at an unregistered port::

    phv_ready (425 ps outside)  east edge
    ... 22.7 fF across the spine, four buffers ...   603.6
    ... 7-bit adder, six FAx1 ...                    866.3
    u_fifo.hdr_ready/D          943.2   required 892.9   slack -50.4

    phv_ready -> u_fifo.outstanding_q[6]                     slack -16.2
    hdr_valid -> u_fifo.count_q[6]                           slack  -2.6

The cause is in the RTL, not in the placement. ``phv_ready`` enters on the
east edge and, without a register, decrements the FIFO's outstanding count at
the west end of the spine, and ``hdr_valid`` enters without a register into
the FIFO's count. Both then pass a 7-bit adder into ``hdr_ready``. Taking
``phv_valid & phv_ready`` and ``hdr_valid`` through a register before the
counters (with one beat more of margin in ``hdr_ready``) removes all three.
Between R3 and R4 only the aclk scan port changed, so the 20 ps between them
is the spread of timing-driven placement on these same paths.

Cell count
----------

Placement more than triples the synthesized count. 1,536 of the cells are
tie cells on the register files' write masks, which the RTL ties high: the
flow gives every pin a tie cell of its own and splits again any tie that is
shared. About 1,750 are port buffers. Most of the rest are repeaters on the
long buses between the engines and the spine, placed by timing-driven global
placement: 7,260 sit behind the engines' ``phv_data`` pins, about 3,700 behind
the first level of the reorder buffer's write multiplexer, and several
thousand behind the dispatch copies' register outputs. The architecture
plan's 12,000 cells for the cluster's own logic did not count repeaters on
these wires.

Not checked
-----------

The clock tree, hold repair, routing, IR drop and sign-off are not run. The
engine has no typical view yet, so the early sign-off run on this netlist
stops before its constraint checks. On a copy of the configuration that
takes the slow view as typical, the exceptions and constrained checks pass
and the sdc check fails only on ports that no ``[[timing.port]]`` entry
covers (the resets, the scan ports, the clock drivers and every port in
shift mode).
