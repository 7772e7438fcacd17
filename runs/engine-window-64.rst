Engine window of 64 bytes, placed once
======================================

The window depth is the engine's sizing parameter, and the plan keeps the
value whose placed cell count (scan flops and repair buffers in, taps and
fill out) comes nearer the specification's 24,000. The RTL at commit 2057f19
was synthesized with ``WINDOW_BYTES=64`` given to synthesis
(``make place ENGINE_PARAMETERS=WINDOW_BYTES=64`` into a scratch folder) and
placed with the flow of commit dc3ec4f. The RTL's default of 48 was not
changed. The 48-byte figures come from the engine's own build with the same
flow, before commit 55265bb changed the PHV banks' grid.

::

    Note: [FLOW-040] 19569 cells, 6827 of them registers, area 14533.8; the clock of 943 ps is met with 0 ps to spare
    Outline: core 141.264 x 211.680 um at 52.2%, die 143.856 x 213.840 um

=====================================  ================  ================
Figure                                 48 bytes          64 bytes
=====================================  ================  ================
Cells after synthesis                  17,730            19,569
Registers                              6,044             6,827
Cells after placement                  21,407            23,686
Distance from 24,000 at placement      2,593             314
Core                                   139.5 x 209.5 um  141.3 x 211.7 um
Utilization after placement            52.4%             52.6%
Setup WNS at placement, slow           +74.2 ps          +19.3 ps
Longest scan chain                     756               854
=====================================  ================  ================

At placement, 64 bytes comes nearer 24,000 cells. The placed count is not
the count that goes to sign-off, though: the clock tree, hold repair and the
repair at global route add 2,700 to 3,200 cells, and the routed 48-byte
engine holds 24,012 (engine-final-1.rst). The 64-byte engine also leaves
only 19 ps of setup at placement, against the 30 ps that the base keeps for
the kit update. Its worst paths run from the action table's read data into
the decision register, on a larger core::

    Startpoint: u_match.u_action_low.u_macro
    Endpoint: u_context.decision[113]$_DFF_P_
                                  19.3   slack (MET)

Not run at 64 bytes: the clock tree, routing, equivalence and sign-off.
