Scan shift through every chain
==============================

The shift test loads a random pattern into every chain of a level at once,
with ``scan_en`` high and the functional inputs left open, and compares
``scan_out`` against the pattern delayed by the chain's recorded length and
inverted by its recorded parity (the kit's scan flop has only QN). After
twice the longest chain it also reads every flop and checks that it holds
the bit its recorded position predicts, so a chain that is only reordered
fails too. The netlist is written from the level's database, and the cells
are simulated from their Liberty functions (``scripts/cell_models.py``),
with the project's own clock gate and macro models.

Runs
----

``make check-scan-engine check-scan-cluster`` ran on the placed databases,
``build/prs_engine/results/3_place.odb`` and
``build/prs_cluster/results/3_place.odb``, with the chain records that the
stitch steps wrote in each level's ``reports/scan_chains.txt``. The cluster
netlist keeps the engines as instances, so the engine netlist is simulated in
each of them and the engines' 32 chains are checked through the cluster pins.

=========  ======  ======  ======  ==========  ===============  =====
Level      Chains  Flops   Shifts  Wrong bits  Flops misplaced  Time
=========  ======  ======  ======  ==========  ===============  =====
Engine     8       6,044   1,512   0           0                2 s
Cluster    40      28,109  1,512   0           0                3 s
=========  ======  ======  ======  ==========  ===============  =====

The cluster's chains are seven of 536 or 530 flops on ``clk`` (bits 32 to 38),
one of 187 on ``aclk`` (bit 39, odd, so it inverts), and the engines' 8 chains
of 756 or 752 flops in each copy::

    PASS scan_shift engine: 8 chains, 6044 flops, 1512 shifts, 0 bits wrong at scan_out, 0 flops out of order
    PASS scan_shift cluster: 40 chains, 28109 flops, 1512 shifts, 0 bits wrong at scan_out, 0 flops out of order

The engine flow was later run again as far as global placement, which wrote a
new chain record beside the older ``3_place.odb``. The shift at ``scan_out``
still passed, because both runs cut chains of 756 and 752 flops, but the
read-back found the record and the netlist apart::

    order: 6044 flops checked, 3008 wrong, first u_input.port_beat[33]$_DFF_P_ (chain 0, flop 3) holds 1, expected 0

The check now also fails at once when a chain record is newer than its
database. On the new globally placed database (``3_3_place_gp.odb``) with its
own record, the engine passes again with 0 wrong bits and 0 flops out of
place.

Bad inputs
----------

``make check-bad-inputs`` makes two bad inputs from the good ones. In the
first, ``tests/cases/swap_scan_links.py`` swaps the scan inputs of flops 100
and 300 of engine chain 2. The chain then runs short and leaves a loop that
is never loaded, so it fails at ``scan_out`` and in the flop read-back::

    chain 2 scan bit 2: 756 flops, inverts 0, 757 bits compared, 384 wrong, first after shift 757
    order: 6044 flops checked, 446 wrong, first u_context.bank_address[3]$_DFF_P_ (chain 2, flop 100) holds x, expected 0
    FAIL scan_shift: engine: 8 chains, 6044 flops, 1512 shifts, 384 bits wrong at scan_out, 446 flops out of order

In the second, ``tests/cases/flip_scan_parity.awk`` inverts the recorded
parity of chain 3, and every compared bit of that chain fails (757 of 757).

Not checked
-----------

Capture is not simulated, only shift. The read-back assumes that nothing
between two flops inverts, which holds for the stitch by QN to SI that the
flow makes. The routed netlists do not exist yet, so the check has run on the
placed databases only. The check is run on the final database of each level
as soon as ``6_final.odb`` is there.

Final netlists
--------------

``make own-checks`` in a clean clone of commit 1680472 ran the shift on the
final databases of both levels (the engine of ``runs/engine-final-1.rst`` and
the cluster of route 8, ``runs/cluster-route-2.rst``)::

    PASS scan_shift engine: 8 chains, 6044 flops, 1512 shifts, 0 bits wrong at scan_out, 0 flops out of order
    PASS scan_shift cluster: 40 chains, 28125 flops, 1512 shifts, 0 bits wrong at scan_out, 0 flops out of order

The cluster's own chains hold 3,949 flops, 16 more than in the placed run
above, from the RTL changes made between the two.
