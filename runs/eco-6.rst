Kit update 6: the kit update ECO on Base 5
==========================================

The kit update ECO runs on Base 5's routed databases as on release 1.1's,
with the same settings but two. The engine's frozen exceptions lose
``load_slew*``, which this ECO does not change (the check wants every listed
exception matched), and the cluster's ECO routes a clock net again alone when
its rounds leave it over 1.2 times its start length.

Engine
------

SIGNOFF PASS, 30 checks (``runs/excerpts/engine-eco-signoff-6.txt``): setup
+45.3 ps at SS, hold +5.2 ps at FF, 25,727 placed cells without taps, no xp
cell, IR drop 0.55%, standard cells 7.32 mW at the workload (release 1.1:
7.39). The ``[frozen]`` placement check passed with the spares outside its
exceptions, so all 462 spares kept their kind and site.

Cluster
-------

The cluster's ECO is not signed off. Every check but ``clocks`` passed; the
port registers of the output stage get their clock up to 62.4 ps after the
mean at SS, over the 47.2 ps that the clock check allows (14 of 2,581 port
registers), and 53.3 ps at FF. On Base 5 the worst was 34.4 ps.

The cause is one leaf net, ``clknet_leaf_41_clk``, which feeds the reorder
files' read clock buffers and the leaf of ``u_output.output_pointer_q``. The
ECO's routes took it from 101 um to 151 um, though no cell on it moved or
changed, and its two buffers' delays rose by 12 and 24 ps at SS. Routing it
again alone after the rounds (the new ``ECO_CLOCK_GROWTH`` step, which found
it and five signal nets) gave 150 um again: the path it took on the base is
taken by the ECO's own routes by then. Two probes on the ECO'd database
(one-off sessions, not part of the flow) point to the spine's M6 tracks. Routing the clock net
again together with the 49 signal nets whose ECO wires had moved onto its
Base 5 path gave 147.9 um: the global router still takes the long way. The
Base 5 wire put back as it was (decoded from the start database and encoded
again), with those 49 nets routed again round it, left 613 faults on M6
after one router call, where the spine has more nets than tracks. Not
tried: holding the clock nets through the ECO's rounds as the metal ECO
holds its layers, or more room on M6 in the spine at base.

Cost against release 1.1
------------------------

=================================  ==========================  =======================
Figure                             Release 1.1 (Kit update 5)  Kit update 6
=================================  ==========================  =======================
Engine setup SS, base to ECO       +79.0 to +45.4 ps           +70.9 to +45.3 ps
Engine hold FF, base to ECO        +4.1 to +5.6 ps             +5.1 to +5.2 ps
Engine placed cells, base to ECO   23,146 to 25,077            23,705 to 25,727
Engine standard cells, workload    6.29 to 7.39 mW             6.20 to 7.32 mW
Cluster setup SS, base to ECO      +89.9 to +61.3 ps           +89.6 to +50.2 ps
Cluster hold FF, base to ECO       +1.7 to +3.1 ps             +0.7 to +5.5 ps
Cluster placed cells, base to ECO  23,837 to 24,387            24,717 to 25,804
Cluster standard cells, workload   7.75 to 8.09 mW             8.37 to 8.72 mW
Cluster clock check                pass                        fail, port skew 62.4 ps
=================================  ==========================  =======================
