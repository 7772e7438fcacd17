Macro models 1: the kit's read behaviour, before the RTL change
================================================================

The macro models now behave as the kit describes its macros. The kit's own
behavioural models drive unknown read data after any clock edge with the
enable low, and the Liberty views of all four macros give clock-to-read-data
arcs and no hold of the read data. Our models had held the read data while
the macro was not enabled, and the register file model lost it only in the
instances that a plusarg named. So far only the reorder buffer's files ran
with unknown read data (review C1).

With commit c61e68b every model in ``models/`` makes its read data unknown
after an edge with its read or chip enable low, in every instance and every
run. A four-state simulator gets ``x``, and a two-state one the last word
read, inverted. An unknown enable or address makes unknown what it could
reach: the read data, or the whole array for a write. No setting turns this
off.

Runs on the unchanged RTL
-------------------------

We ran the sign-off bench of both levels (``signoff run --only bench``,
two-state) and the testbench in four states (``scripts/bench_runs.py``
with the simulator of the own checks) on the RTL of c61e68b, before any RTL
change. Both levels run the same cluster testbench, so the two sign-off
benches gave the same runs and the same lines.

=====================  ==========  ===========
Run                    Two-state   Four-state
=====================  ==========  ===========
workload               pass        pass
idle                   pass        fail
graphs                 fail        fail
errors                 fail        fail
framing                fail        pass
random, seed 1         not run     fail
random, seed 2         fail        fail
random, seed 5         fail        fail
tables                 fail        fail
resets                 fail        fail
reset_sweep            pass        pass
gate                   fail        fail
phv_port               fail        fail
=====================  ==========  ===========

Every failure is a PHV whose status is right and some of whose words are
wrong: unknown in four states, and in two states the expected word with
its upper bits inverted (``ffff...`` for ``0000...``). The first line of
the four-state ``idle`` run is the case of review C4, seen in the engine
that reads ahead first:

.. code-block:: text

   BENCH FAIL cycle 3438: PHV of header 1 (opened at cycle 3378, 70 bytes,
   1 table outcomes): status 011 (NONE), expected 011 (NONE); word 0
   xxxxxxxxxxxxxxxx, expected 00009eebba17665b; word 1 xxxxxxxxxxxxxxxx,
   expected 0000a2f96a6dc95c; word 2 xxxxxxxxxxxxxxxx, expected
   8847000000000000

In two states the first failing lines were header 60 of ``graphs`` (cycle
3507), header 82 of ``errors`` (cycle 4271) and header 39 of ``framing``
(cycle 2436). The four-state ``tables`` run also printed statuses other
than the expected one, such as ``088 (NONE), expected 141 (NO_MATCH)``.
Those headers were parsed across a table change, and the message names the
first of their allowed outcomes, so the status itself was not what failed.
In every failing line we read, the unknown or inverted words are among words
0 to 3, the first quarter, which the PHV banks read ahead while a PHV is
offered. ``idle`` passed in two states and ``framing`` in four; we did not
trace why each escaped in the other simulator.

The other macros
----------------

The engine also reads its header line SRAMs, its five slice tables and its
two action tables, which had never run with unknown read data before. With
the PHV banks fixed (commit d2c5c92) and nothing else changed, every run in
both columns passes: the two sign-off benches (15 and 16 items) and the
eleven four-state runs with seeds 2 and 5. No run shows a header line,
slice word or action word taken after an edge without a read. The
workload still gives 606.0 Mpps and 5,677 cycles.

What these runs do not show
---------------------------

A pass shows only that no unknown word reached a checked output in these
runs. The two-state runs cannot see an unknown enable or address, which
only the four-state runs model. The netlist runs of sign-off (gatesim) were
not run on the unchanged RTL.
