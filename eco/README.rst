Kit update ECO of the parse engine
==================================

The late kit update bars every cell below x1 drive (xp33, xp5 and xp67 in
the name, in every Vt, FILLERxp5 too) and raises the unit capacitance of M1
to M7 by 8%, in the layer RC and in the extraction rules alike. The engine was
closed before it, so we take it as an ECO on the frozen routed database. The
base flow and its RTL stay as they are, and ``make`` still rebuilds
``build/prs_engine/results/6_final.odb``. The ECO reads a copy of that
database and writes everything into ``build/eco_engine/``. The function does
not change, so there is no RTL patch and the base's synthesized netlist stays
the reference for equivalence.

Running it
----------

The Makefile includes ``eco/eco.mk`` after ``flow/prs_cluster/cluster.mk``, so
that the engine's and the cluster's variables are set, and every target below
runs as ``make TARGET``. The ECO runs on four threads (``ECO_THREADS``), the
count that the result on record was made with.

=====================  =========================================================
Target                 What it does
=====================  =========================================================
``eco-kit``            writes the kit update into ``build/eco_engine/kit`` and
                       checks it and the remap table against the installed kit
``eco-checks-fail``    runs each own check on its bad input and fails if any of
                       them passes
``eco-engine``         the ECO'd database, DEF, netlist, SDC and GDS in
                       ``build/eco_engine/results``, and the frozen start in
                       ``build/eco_engine/start``
``eco-signoff``        the whole sign-off run with ``signoff/prs_engine_eco.toml``
                       into ``build/signoff/prs_engine_eco``
=====================  =========================================================

The ECO itself takes about a minute on four threads, and the whole sign-off
run about 25 minutes.

Kit update
----------

``kit_update.py`` reads the installed ASAP7 platform and writes:

=========================  =====================================================
File                       Contents
=========================  =====================================================
``banned_cells.txt``       the 248 xp cells of the LEFs and Liberty files (61
                           functions in four Vt, and FILLERxp5)
``dont_use.txt``           one pattern per banned function, for the layout tools
``asap7sc7p5t_28_*.lef``   the kit's cell LEFs without any xp cell, under the
                           kit's own file names
``setRC.tcl``              the platform's layer RC, capacitance times 1.08 on M1
                           to M7 and on the averaged signal and clock wire
``rcx_patterns.rules``     the extraction rules, capacitance times 1.08 on M1 to
                           M7
=========================  =====================================================

A row of a capacitance table in the rules file holds spacing, coupling
capacitance, fringe capacitance and resistance. Only the two capacitance
columns of the tables of Metal 1 to Metal 7 are scaled (1,821 rows). The
RESOVER tables hold resistance against width and spacing, and stay. The
averaged wire of ``set_wire_rc`` stands for those same layers, so it is scaled
too. M1 carries only a token capacitance in the layer RC (1e-10), so on M1 the
update acts through extraction alone.

``check_kit.py`` compares each file with the kit's own line by line. It fails
on any change outside those capacitance columns, on a value that is not 1.08
times the kit's, on a layer of M1 to M7 with nothing scaled, and on a LEF that
keeps an xp cell or loses any other. ``tests/cases/rcx_scaled_everywhere.awk``
scales all ten metals and the resistance tables, and the check finds 902
faults in its result.

Cells
-----

Each xp cell is replaced in its own Vt, by the table in ``remap.txt``. Of the
61 functions, 25 have a twin of x1 drive or more with the same pins, and the
cell is swapped in place under its own name. The other 36 exist only in xp
form and are rebuilt from two or three allowed cells. The last cell keeps the
old name and drives the output, and the inputs that reach it directly stay one
stage from the output, for example::

    OAI221xp5    OA21x2 A1=B1 A2=B2 B=C Y=n1 ; OAI21x1 A1=A1 A2=A2 B=n1 Y=Y

``check_remap.py`` proves every entry against the kit's Liberty functions over
all input values, and checks that each new cell exists in LVT, RVT and SLVT and
is not banned itself. ``tests/cases/remap_wrong_group.txt`` moves one input of
OAI221 into the wrong group, and the check reports the input values where the
output differs. The engine held 10,810 xp cells:

==============  =========  ===================================
xp cell         Instances  Replacement
==============  =========  ===================================
INVxp33/xp67    3,800      INVx1
OAI22xp33/xp5   1,588      OAI22x1
AOI22xp33/xp5   1,050      AOI22x1
NAND2, NOR2     1,281      NAND2x1, NOR2x1
AOI21, OAI21    877        AOI21x1, OAI21x1
other twins     493        AOI211x1, AOI221x1, NAND3x1, ...
OAI221xp5       558        OA21x2 + OAI21x1
OAI322xp33      248        OR2x2 + OA22x2 + OAI21x1
OAI32, OAI33    280        OR2x2 (one or two) + OAI22x1
NAND5xp2        139        AND3x1 + NAND3x1
other remaps    496        see ``remap.txt``
==============  =========  ===================================

In all, 9,089 cells were swapped and 1,721 rebuilt into 3,831 cells.

The ECO
-------

``kit_eco.tcl`` runs in the stock make flow's ``run`` step, with the engine's
own settings and the kit update's LEFs, layer RC and rules. In order:

1. The copy of the frozen database is extracted with the updated rules and
   timed, which gives the base's cost of the capacitance alone.
2. The fill is removed and every xp cell is swapped or rebuilt. The ECO stops
   if any xp cell is left.
3. Detailed placement runs with every unchanged cell locked, so only the
   swapped, rebuilt and new cells find sites, and the locks go again after.
4. Slew, load, setup and hold are repaired on the global routes of the changed
   nets, with the base flow's margins (30 ps setup, 10 ps hold) and the xp and
   HB cells barred. Registers, clock gates, clock and port buffers and taps
   are held with dont_touch, and the few that the repair still moves off
   sagging rails are put back.
5. The rows are refilled from FILLER, the DECAP cells and the tap with filler,
   and the base flow's row check stops on a one-site gap or a FILLERxp5. The
   wires of every net whose pins changed or moved are destroyed, and the
   incremental global route and the detailed router wire them again.
6. If setup at the slow corner or hold at the fast one misses its margin on
   the extracted wires, a second round repairs on them and routes what it
   changed.

The global routes misjudge the rerouted nets. In the first round they gave
+58.5 ps of setup, and extraction after the route +15.2 ps, mostly on one
net whose inverter had gained load. The second round resized two cells and
rerouted eight nets for +45.2 ps. ``tests/cases/remap_keeps_xp.txt`` keeps
NAND2xp33 as it is, and the ECO stops on its 438 instances.

Sign-off reads the layout through the xp-free LEFs, so that any xp cell left
fails it. The frozen DEF cannot be read that way, so ``start_db.tcl`` turns it
into a database of the open OpenROAD with the kit's full library, which the
``[frozen]`` table then takes as its start.

Results
-------

The figures below are those of the engine's first ECO (record Engine ECO 1).
The ECO of the engine on the fixed RTL ends at +41.1 ps of setup and +9.3
ps of hold at sign-off, with 26,865 cells and 4,213.5 um2 (record Kit
update 4, which also gives the cost table of both levels).

=================================  ==========  =========  ==========  ============
Stage                              Setup (ps)  Hold (ps)  Cells       Cell area um2
=================================  ==========  =========  ==========  ============
Base, sign-off                     +74.8       +8.9       24,012      3,639.3
Base, flow, kit's rules            +64.7       +9.6       24,012      3,639.3
Base, flow, updated rules          +59.2       +9.8       24,012      3,639.3
ECO, global route                  +58.5       +10.8      --          --
ECO, first route, extracted        +15.2       +10.5      --          --
ECO, second round, extracted       +45.2       +10.5      --          --
ECO, sign-off                      +59.3       +10.3      26,201      4,161.6
=================================  ==========  =========  ==========  ============

Setup is that of the slow corner and hold that of the fast one, and cells
leave out fill and taps. The updated capacitance alone costs the base about
5.5 ps of setup. The ECO as a whole costs 15.5 ps of setup at sign-off and
522 um2 of cell area (14.4%), and the wire grows by 6.2% to 338,700 um.
Utilization is 56.1%, power on the workload 86.8 mW (85.7 before) and the
drop 0.44% (limit 0.6%).

The ``[frozen]`` table holds the ports, pins and their order, the outline, the
clock tree, and the cells and sites of every register, clock gate, clock and
port buffer, tap and macro. Sign-off counted what changed:

====================  ======
Figure                Count
====================  ======
cells_added           2,833
cells_removed         644
cells_resized         10,628
cells_moved           6,890
nets_rerouted         18,185
xp cells left         0
one-site gaps         0
====================  ======

The whole run passed every check but ``record``, which finds no row for
``prs_engine_eco`` in ``runs/signoff.csv``. That row comes from one run with
``--record``, whose file is committed with it.

Hand-off views
--------------

``eco-views`` writes the ECO'd engine's views into ``build/eco_engine/views``
as the base flow does, one corner a session, from the updated rules. The
abstract LEF is the same as the base's, since the outline, pins and blockages
did not move. The timing views are later: ``phv_valid`` leaves 352 ps after
the clock at the slow corner (335 before) and 201 ps at the fast one (192).

The cluster's ECO
-----------------

The cluster will take the same kit update on its own routed database
(``build/prs_cluster/results/6_final.odb``) once its final run lands. Its
netlist as routed held 5,122 xp cells of 37,021. It needs:

* The ECO'd engine in place of the base's. The abstract does not change, so
  the engine instances keep their sites, but the cluster must read the
  Liberty views and GDS from ``build/eco_engine`` (``CLUSTER_ENGINE_VIEWS`` and
  ``CLUSTER_ENGINE_GDS``, and the ``prs_engine`` macro of its own sign-off
  configuration).
* ``kit_eco.tcl`` with the cluster's settings: its backend settings file in
  place of the engine's, its own global-route reserve, and a layer RC that adds
  the cluster's M8 and M9 resistance to the kit update's ``setRC.tcl``. The
  cluster routes signals on M7, which the update scales; M8 and M9 stay as
  they are. The engine instances are macros and stay where they are. The
  repairable name patterns need checking against the cluster's own names.
* ``signoff/prs_cluster_eco.toml``, with the updated corners, the xp-free
  LEFs under ``[platform]``, and a ``[frozen]`` table on the cluster's start
  turned into a database by ``start_db.tcl`` (with the cluster's macro LEFs).
* Flat timing across the levels again, with the ECO'd engine's netlist and
  parasitics. The base meets hold across the boundary with 8.9 ps at the fast
  corner (``runs/checks-flat-timing.rst``), and the later clock-to-output of
  the engine shifts those paths.
* The engine's own whole run passing in full, ``record`` included, since the
  cluster's ``levels`` check asks for it on this GDS.

The metal-only ECO
------------------

``eco/metal`` holds the metal-only ECO that took the specification's
revision (the error order and the RO write response) onto the spares of
Base 6 at both levels (Metal ECO 2). From Base 7 on the RTL carries the
revision, so the Makefile no longer includes ``eco/metal/metal.mk`` and
``eco/metal/layout.mk``, and neither ``make signoff`` nor CI runs them. Their
patches apply to the RTL of commit 09df325, where ``make signoff`` builds and
signs off the metal ECO of both levels after the kit update's.
