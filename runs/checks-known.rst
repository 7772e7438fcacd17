Control outputs after reset, in four states
===========================================

The testbench's own runs are simulated in four states, from unknown flops
and memories, with a monitor bound into ``prs_cluster`` and into each
``prs_engine``. The bench applies both resets at their minimum lengths first
(``rst_n`` for 4 ``clk`` cycles, ``aresetn`` for 2 ``aclk`` cycles). Each
monitor starts once its reset has been released and its reset state has been
reached (the fourth ``clk`` edge after the first that samples ``rst_n`` low at
the cluster pins, the second at the engine pins, and the first ``aclk`` edge
for the AXI slave), and then samples its outputs at every edge to the end of
the run, later resets included.

================  ==========================================================
Monitor           Outputs
================  ==========================================================
cluster ``clk``   ``hdr_ready``, ``phv_valid``, ``phv_status``
cluster ``aclk``  ``s_axi_awready``, ``wready``, ``bvalid``, ``bresp``,
                  ``arready``, ``rvalid``, ``rresp``
each engine       ``hdr_ready``, ``tbl_ready``, ``phv_valid``, ``busy``,
                  ``phv_status``
================  ==========================================================

Runs
----

The runs ``+test=resets``, ``reset_sweep`` and ``gate`` were simulated three
ways: all RTL (``make check-known``), the placed engine netlist inside the
cluster RTL (``make check-known-engine``, which judges the engine monitors),
and both placed netlists (``make check-known-cluster``). Each set takes 3 to
15 s.

=============================  ==============  ============  ============
Run                            Cluster clk     Cluster aclk  Each engine
=============================  ==============  ============  ============
RTL                            6 of 30,561     0 of 15,279   0 of 30,555
Engine netlist in cluster RTL  6 of 30,561     0 of 15,279   0 of 30,555
Both netlists                  6 of 30,561     0 of 15,279   0 of 30,555
=============================  ==============  ============  ============

The RTL run gave the same figures again on the RTL of commit f60461e. The
engines pass at both RTL and netlist. The cluster fails: ``phv_status``
is unknown, with ``phv_valid`` low, in the first two cycles after the core
reset state, in every run::

    prs_cluster_tb.dut.u_known_clk: unknown control output at 5.186 ns, {hdr_ready, phv_valid, phv_status} = 00xxxxxxxxxxxx
    prs_cluster_tb.dut.u_known_clk: unknown control output at 6.129 ns, {hdr_ready, phv_valid, phv_status} = 00xxxxxxxxxxxx

Both stages that hold the status open their clock gates while the core is in
reset and load on every edge of it. The reorder buffer's status flops take
``write_status``, which is built from the grant register ``ready_q`` and stays
unknown until that register takes its reset state. The output register in
``prs_cluster_output`` then takes ``read_status`` one edge later, so
``phv_status`` settles two edges after the reset state. A probe of the RTL run
shows the order (``ready_q`` and the engines' ``phv_status`` known from 4.7 ns,
``read_status`` from 5.7 ns, ``phv_status`` from 6.6 ns). The status is not
used while ``phv_valid`` is low, but the check counts it as a control output.
A reset value for ``output_status_q`` would clear it, and the change belongs
to the RTL.

Bad input
---------

``tests/cases/output_valid_reset.patch`` removes the reset of
``output_valid_q`` in a copy of ``rtl/prs_cluster_output.sv`` under
``build/own_checks/bad``. ``phv_valid`` is then unknown in every cycle, the
testbench stops, and the check fails with 15 of 15 cycles unknown::

    +test=resets prs_cluster_tb.dut.u_known_clk: unknown control output at 8.958 ns, {hdr_ready, phv_valid, phv_status} = xx000000000000

Not checked
-----------

Data outputs (``phv_data``, ``s_axi_rdata``, the engines' ``phv_data`` and
``phv_seq``) are not judged. The routed netlists have not been simulated.

Final netlists
--------------

In a clean clone of commit 1680472 the check ran on the RTL, on the cluster
RTL with the engines' final netlist, and on both final netlists::

    PASS control_known (cluster RTL, engines RTL): unknown cycles cluster aclk 0 of 15279, cluster clk 0 of 30561, u_engine_ne 0 of 30555, ...
    PASS control_known (cluster netlist, engines netlist): unknown cycles cluster aclk 0 of 15279, cluster clk 0 of 30561, u_engine_ne 0 of 30555, ...

No control output is unknown after reset at either level.
