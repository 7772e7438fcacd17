Design review
=============

The plan was read against the requirements by reviewers who had no part in
it and who worked concrete cases through it. Each finding below has its
failing case, its severity, the change made and the test or run that covers
it. Rows R1 to R14 come from the first review of the plan, and rows S1 to S4
from a second reading of the plan and requirements. The run names are those of
the cluster testbench (``+test=NAME``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle engine closes its root gate after reset, and a table write or
       the first header reaches port registers behind the closed gate, so
       the write hangs and the sequence number never returns.
     - serious
     - A free-running ring holds the ``hdr_valid``, ``tbl_valid`` and
       ``rst_n`` port registers and the gate's enable. Every gate enable
       includes the reset. Ready falls a cycle before the gate closes, and
       the wake-up latency is specified (Engine ports).
     - ``wake``, ``tables`` (load from idle), ``core_reset`` (backpressure)
   * - R2
     - A registered ``phv_ready`` inside the engine lets the reorder buffer
       take one PHV twice, and a later packet leaves in place of another.
     - serious
     - ``phv_ready`` comes from a cluster register and enables the engine's
       output registers directly.
     - ``random`` (one engine returning, random ``phv_ready``)
   * - R3
     - Refilling the window in 32-byte lines leaves 48 bytes too short for
       the Ethernet and IPv4 case (extract 14 to 33, next key 34 to 37).
     - serious
     - Circular window refilled in aligned 16-byte pieces, reach of
       ``WINDOW_BYTES`` less 15, reach rule in the specification, window
       not below 48 bytes.
     - ``graphs`` (IPv4), ``errors`` (at the reach and one past)
   * - R4
     - A one-cycle pulse between ``aclk`` and ``clk`` is missed or doubled,
       so a table write repeats for ever or counters lose events.
     - serious
     - Toggle request and acknowledge. Counters count in ``clk`` and are
       read as held register values.
     - ``tables`` (commands on both ``clk`` phases, counters)
   * - R5
     - A 1% and 2% IR-drop split leaves the cluster short at the spine's
       power density.
     - serious
     - 0.6% in the engine and 2.4% in the cluster, M8 and M9 sized for the
       spine.
     - ir at the engine (0.43%, ``runs/engine-final-1.rst``); the cluster's ir is not run yet
   * - R6
     - ``phv_status[7:0]`` cannot carry an 8-bit state and a code.
     - minor
     - ``phv_status[11:0]`` at both levels.
     - ``errors``
   * - R7
     - Eight 64x64 files hold exactly 512 bits, leaving no room for framing
       or status.
     - minor
     - Flop arrays beside the FIFO and reorder buffer macros.
     - ``framing``
   * - R8
     - Two extractions into one bank lose a write silently, and bytes past
       the header end read stale data.
     - minor
     - BANK_CONFLICT and OUTSIDE_WINDOW codes, zero past the header end.
     - ``errors``
   * - R9
     - The reorder buffer clears two cycles before the engines and accepts
       a pre-reset PHV.
     - minor
     - One pipelined reset tree of equal depth to every unit.
     - ``core_reset``
   * - R10
     - With a reset synchronizer, ``bvalid`` and ``rvalid`` stay high for
       three edges after ``aresetn`` falls.
     - minor
     - Both resets are synchronous at the pins, and the AXI outputs take
       ``aresetn`` at the first edge.
     - ``axi_reset``
   * - R11
     - Refills take the header-buffer port while a four-beat header
       arrives, and a beat is overwritten.
     - minor
     - Two-beat skid buffer ahead of the header buffer.
     - ``framing``, ``random``
   * - R12
     - The only delay cells are xp cells, so base hold padding would grow
       after the kit update.
     - minor
     - Base hold repair uses x1 buffers and no HB cells.
     - ``runs/engine-final-1.rst`` (hold buffers are BUFx2 and BUFx4, no HB cell)
   * - R13
     - M6 and M8 both run horizontally and the south engines are mirrored,
       so cluster straps meet engine pins only by chance.
     - minor
     - Vertical M7 straps over each engine.
     - grid and ir at the cluster (not run yet)
   * - R14
     - The window is sized from the synthesized count, which scan, the
       tree and repair raise by 15 to 30%.
     - minor
     - ``WINDOW_BYTES`` is set from the placed count.
     - placed-count record in runs/
   * - S1
     - After an odd number of table commands, an AXI reset alone returns
       the request toggle to 0, the ``clk`` side sees a change and writes
       reset data into every engine. A core reset alone repeats the last
       write, and a command cut by a core reset can hang.
     - serious
     - Either reset initializes both ends of the handshake. The command is
       copied into ``clk`` before it is issued, and one already copied
       finishes after an AXI reset. A core reset ends it with
       TBL_ABORTED, and answers are given in ``aclk`` alone.
     - ``axi_reset`` (odd command count, tables read back through parsing),
       ``both_resets``
   * - S2
     - An engine lowers ``hdr_ready`` as its gate closes, and a dispatcher
       that registered the old ready sends a beat that only ``hdr_valid``
       captures. The packet is lost and the reorder buffer stops.
     - serious
     - A transfer is valid and ready high at one edge on every interface.
       Dispatch selects engines by its own free-slot count and holds each
       beat until it transfers.
     - ``wake`` (a header in each cycle round the gate closing)
   * - S3
     - The cluster's IR check could run with no load for the engines,
       about a third of the real current.
     - serious
     - The engine is a hardened block whose power, by default, is its own
       run's power from the cluster workload. The cluster's ir run must
       show each engine's load.
     - ir at the cluster (``runs/cluster-signoff-1.rst``): the power
       check counts each engine with the 85.66 mW of its own run, and the
       drop is 2.23% against 2.4%
   * - S4
     - With FILLERxp5 in the base, about half of all gaps are odd, and the
       kit update leaves them unfillable without moving frozen cells.
     - serious
     - Only one-site gaps are unfillable, since the three-site tap with
       filler and the even fillers and decaps cover every other width. The
       base is legalized against cell views without FILLERxp5, so no
       one-site gap arises, and rows are filled without it.
     - own row check: 0 one-site gaps in the engine (``runs/engine-final-1.rst``)
       and the cluster (``runs/cluster-route-1.rst``)

Changes after the review
------------------------

Two implementation choices depart from the plan, and a change after the RTL
freeze (A3) replaced the first of them. Each was worked through the same way,
with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Case worked through
     - Severity
     - Outcome
     - Covered by
   * - A1
     - The output stage has no separate skid register: the reorder buffer
       reads its oldest entry again until the output register takes it.
       With ``phv_ready`` low for one cycle after a PHV is offered, the
       register file's read data must still hold the next PHV, and a new
       return written to that entry on the same edge must not replace it.
       ``phv_ready`` now reaches the register files' read enable and address
       inside its 518 ps budget.
     - minor
     - Kept until sign-off, then replaced by A3. An entry is written only
       while it is free, so the entry being read again cannot change, and the
       register file's read data is reloaded on every edge that the output
       does not take it.
     - ``random`` (random ``phv_ready``), cluster slack at placement
   * - A2
     - A new packet's first key comes from its first header-buffer read
       instead of per-slot flops. With five contexts ending in five
       consecutive cycles, each needs its read in its own phase, or a
       context idles a cycle and the workload drops below 605.7 Mpps.
     - serious
     - Each pipeline position has its own header-buffer read phase, and a
       start uses the read of the ending context's phase.
     - ``workload`` (FIGURE mpps)
   * - A3
     - At sign-off the cluster's worst setup paths run from ``phv_ready``
       through the output register's load select into its 1,036 data and
       status registers, and through the reorder read into the register
       files' read address and enable. The base keeps 9.2 ps where 30 ps is
       planned, and the kit update ECO misses by 23.4 ps.
     - serious
     - A two-entry output stage, loaded only into an entry that is empty by
       its registered flag, with the register file outputs, which hold their
       read data while the read enable is low, as the third place a PHV can
       wait. The reorder entry is freed at its read, and the
       FIFO still counts outstanding headers against delivered PHVs.
       ``phv_ready`` reaches 28 registers and no macro pin, against 1,123
       registers and the sixteen files' read ports before.
     - ``workload`` (606.0 Mpps), ``random`` (random ``phv_ready``),
       ``resets``, ``reset_sweep``

Review of the output stage change
---------------------------------

The two-entry output stage of A3 was read again against the register file
macro's models and against the cluster's first layout with the change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The reorder buffer read each word once and left it at the sixteen
       register files' outputs until the output stage loaded it, as if the
       files kept their read data while ``read_enable`` is low. The macro's
       Liberty has only clock-to-read-data arcs, and the kit's model makes
       the read data unknown after any read-clock edge without a read. In
       ``phv_toggle`` with that model, both output entries are full at edge
       3440 with sequence number 6 at the file outputs and no read. Entry 0
       loads unknown data at 3441, and PHV 6 leaves at 3444 with every word
       unknown. ``phv_port``, ``phv_stall``, ``random`` and ``resets`` fail
       the same way.
     - serious
     - While the word waits for a full entry, its entry is read again from
       the held pointer at every edge, as the FIFO does with its waiting
       beat. The read enable and address are still built from registers, so
       ``phv_ready`` reaches no register file pin.
     - ``phv_port`` and ``random`` (seed 5) with
       ``+regfile_read_unknown=u_reorder``, which makes the reorder
       buffer's files lose their read data after an edge without a read, in
       the sign-off bench and in four states (``make check-reorder-read``).
       Both fail on a copy that does not read the word again
       (``make check-bad-reorder-read``, part of ``make check-bad-inputs``).
   * - C2
     - In the first layout the ``phv_ready`` path has about 0 ps of setup
       slack. Hold repair pads the path, and the 28 registers it reaches are
       placed up to 210 um from the pin.
     - serious
     - ``phv_ready`` enters between the two groups of PHV ports, and hold
       repair pads only the path ends that miss hold. The 28 registers stay
       where the placer puts them. Route 9 leaves +91.2 ps on the path at
       the slow corner.
     - cluster sign-off slack check (route 9, cluster route 3)
   * - C3
     - The plan leaves 218 ps of the ``phv_`` output budget, and the first
       layout shows 82 ps.
     - minor
     - The plan gives the figure of route 9, +70.9 ps at the slow corner.
     - cluster sign-off slack check (route 9, cluster route 3)
   * - C4
     - The engine's PHV banks read the next PHV's first quarter while one
       is offered and leave it at the bank outputs until the transfer edge,
       as if the files held their read data. With every register file
       losing its read data after an edge without a read, engine nw reads
       ahead at edge 3427 of ``idle``, the files go unknown at 3428, the
       transfer at 3429 loads unknown data into quarter 0, and header 1's
       PHV leaves at 3438 with words 0 to 2 unknown. Nine of the twelve
       sign-off bench runs fail the same way once every macro model loses
       its read data (``runs/macro-models-1.rst``).
     - serious
     - A waiting PHV's first quarter is read again at every edge while a PHV
       is offered, and its loading starts at the transfer edge, so quarter 0
       takes only the read of that edge. The read enable and address still
       come from registers, and ``phv_ready`` now reaches only the return
       sequence registers and the slot free flags. A PHV still leaves four
       edges after the one before it, and the workload keeps 606.0 Mpps. The
       repeated reads cost about 16% more bank reads across the cluster in
       the runs with stalls; the register file's Liberty charges every read
       clock edge alike, so the power figures do not move.
     - ``idle`` in four states, and ``phv_hold``: each engine's
       ``phv_ready`` low for one, two and three cycles while its next PHV
       waits, and a saturating run in which every engine waits one cycle a
       PHV with up to four of its five contexts finished and waiting. Both
       in ``make check-phv-hold``;
       ``phv_hold`` also runs in the sign-off bench within ``phv_port``. Both
       fail on the RTL without the fix (``make check-bad-phv-hold``). An
       engine's ``phv_ready`` is the reorder buffer's write grant, which
       holds an engine for three cycles at most, so a hold until every
       context of the engine has finished cannot be made from the cluster's
       ports and is not run.

Review of the PHV read-ahead fix
--------------------------------

The fix of C4 was read again, apart from its writing, against the interface
specification and the macros' behaviour. The cases worked through were
``phv_ready`` low for one cycle and for many while a PHV is offered, with and
without a PHV waiting and with its done entry arriving during the stall, a
reset in mid-offer and the first offer after a reset, bank writes and slot
reuse during a stall, the quarter boundary, and power while stalled. In each
the transfer carries known, correct data. The header line, slice table,
action table, FIFO and reorder reads were read as well, and none uses read
data after an edge without a read.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C5
     - The interface specification said that ``phv_ready`` enables the
       engine's output registers and that they take the next PHV at the
       transfer edge, and the plan counted 1,043 enables in the engine's
       ``phv_ready`` budget. At any transfer of the fixed RTL ``phv_ready``
       enables no output register, and ``phv_valid`` falls.
     - minor
     - Both documents now say what ``phv_ready`` reaches, and the plan gives
       the engine's sign-off figure for the path (+99.0 ps at SS).
     - engine sign-off slack check
   * - C6
     - The comment on the return sequence said that the reads made during an
       offer are taken once the offer ends. Only the read at the transfer
       edge is taken.
     - minor
     - The comment says so.
     - not a run; read in the RTL
   * - C7
     - Row C4 still read "Open" after the fix had landed.
     - minor
     - Closed above, with its covering runs.
     - this document

Review of the spec revision, the spare plan and the metal ECO
-------------------------------------------------------------

A reviewer who had no part in the change read the interface specification,
the plan's spare gates section and the change itself (the RTL and bench
patches, the spare placement, the patch search, edit, route and splice
scripts and the two metal ECO configurations), and worked cases through them:
the reset and first-cycle cases of the new response, the ERRORS counter
against the two error orders, the spare groups within reach of the change,
and every mask the router could touch. The RTL's reset and first-cycle
behaviour of SLVERR, the B channel, the ERRORS counter (it counts any
nonzero code, and no cluster logic decodes codes 3 or 4) and the kit update
ECO's handling of the spares were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The first engine patch fitted the random draw it was found on: with
       any other draw, 6 to 15 of 1,024 values were wrong at the three code
       bits, so a parse would end OUTSIDE_WINDOW where PAST_HEADER is due, or
       the other way round. The search's own check reused the same draw.
     - serious
     - The patch is sought as the old value with bits set and cleared by a
       product of the changed registers' old data nets and a sum of nets of
       the revised netlist, on 8,192 values, and must hold on a second draw
       of 8,192, else the revised cone stands in. The finished edit is
       checked on that second draw.
     - ``make check-bad-metal`` (a gate input moved must fail the check);
       sign-off equivalence of ``prs_engine_metal_eco``
   * - M2
     - The copied design descriptions carried 23 bench runs, and sign-off
       allows 12, so both metal ECO sign-offs would fail before judging the
       layout.
     - serious
     - The new cases run inside ``errors``, ``tables`` and ``resets`` of the
       patched bench, and the copy keeps the frozen 12 runs; the copy is
       refused above 12.
     - ``make check-metal-tests-fail`` (a 13-run description, and the
       folded runs on the frozen RTL)
   * - M3
     - The splice passed over every violation that named a tap, so a tap
       shorted to a third net inside its window would pass unseen to
       sign-off.
     - moderate
     - Only violations between a tap and its own tapped net, and the cut's
       line ends against a neighbour, at that tap's own window, are passed
       over; any other moves the tap or gives the held nets round it to the
       router, and the sixth try fails.
     - ``make check-bad-metal`` (a tap shorted to a third net)
   * - M4
     - Every base net that fed a spare was routed again whole (28 nets in the
       engine), with new wires and loads on nets of the state loop.
     - moderate
     - Tapping every net with wires on M3 and above was tried: the taps
       loaded the state loop's adder sums through 20 to 25 um and the open
       tools' extraction left one to six of them in two pieces. Only nets on
       a held layer are tapped now, each checked in that extraction; the
       rest are routed again whole, which the record counts.
     - run record Metal ECO 1 (nets rerouted, from ``[frozen]``)
   * - M5
     - Nothing timed the patch before sign-off; spares stood up to 135 um
       from the pins at x1 drive.
     - moderate
     - The patch logic is synthesized against each input's arrival and each
       register's slack, scaled by the spares' delay; its gates are placed
       from the registers back and then moved to shrink a wire cost that
       weighs late base nets eight times. Sign-off's slack check judges.
     - sign-off slack of both metal ECO configurations
   * - M6
     - The first mix (two AOI21 and two OAI21 a group) spread the engine
       patch over six groups, up to 135 um away.
     - moderate
     - The mix gives AOI21 and OAI21 three each, and the engine's groups
       cover 25 um (21 groups).
     - plan, Spare gates; run record Metal ECO 1 (groups used)
   * - M7
     - Two nets that agree on every drawn value may still differ; clock and
       scan nets may be taken as sources.
     - moderate
     - Sign-off's equivalence proof against the resynthesized revision
       decides; the draws are larger and checked afresh. Clock and scan nets
       are not kept out of the search.
     - sign-off equivalence and rtl checks
   * - M8
     - The new checks (patch check, splice, spare cover, engine abstract
       comparison) had not been seen to fail.
     - moderate
     - Each now fails on a bad input of its own.
     - ``make check-bad-metal``
   * - M9
     - No test wrote an RO register while TBL_BUSY was 1; a mutant answering
       OKAY there survived every run.
     - moderate
     - ``read_only_busy``, also run inside ``tables``.
     - ``make check-metal-tests-fail``, ``make metal-bench``
   * - M10
     - The cluster's metal ECO had never run.
     - moderate
     - It runs in ``make signoff`` on the patched engine's views.
     - run record Metal ECO 1; ``prs_cluster_metal_eco`` sign-off
   * - M11
     - A cell missing from the patch search's libraries is taken as a cut
       point without a word.
     - minor
     - Not changed: only the RVT clock gate is missing today, and it is a
       cut point anyway. Listed as open.
     - not covered
   * - M12
     - A constant in the synthesized patch stops the edit with an odd net
       name.
     - minor
     - Not changed; the spares' mix makes a constant unlikely, and the edit
       stops rather than pass.
     - not covered
   * - M13
     - Held clock nets lose their double spacing in the route session, so a
       patch wire may run at default spacing beside a clock trunk.
     - minor
     - Not changed; sign-off checks the LEF's spacing only. Listed as open.
     - not covered
   * - M14
     - The plan's spare section misstated the cap and the taps' length.
     - minor
     - Worded again.
     - this document and the plan
   * - M15
     - The revision note in the interface specification split the error
       table from the paragraph that follows it.
     - minor
     - Moved after that paragraph.
     - the interface specification
   * - M16
     - RO writes were tested with strobes 1111 and 0000 only.
     - minor
     - Strobes 0101 added.
     - ``tables``, ``read_only_strobes``

Probes of Base 6
----------------

The rows below come from probes of the Base 6 build at the cluster's and the
engines' ports, and from a reading of the project's own checks against the
requirements and the constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A fill of slice table 1, then a core reset 20 cycles after STATUS
       reads TBL_BUSY 0: 221 of the 256 rows keep their old value in every
       engine and TBL_ABORTED stays 0, because the engine took the fill as
       it began and its reset cleared the row count.
     - serious
     - The engine takes a fill with its last row, so TBL_BUSY clears only
       once every engine holds all 256 rows, and a reset during the rows
       ends the fill with TBL_ABORTED set (Table commands, Engine ports).
     - ``fill_reset`` and ``resets``; ``make check-bad-fill-reset``
   * - P2
     - The cluster was timed with ``clk`` and ``aclk`` aligned at its pins,
       so the chip had no skew figure to build to, and its port model shows
       no crossing path.
     - moderate
     - A 20 ps budget either way, timed at sign-off as inter-clock
       uncertainty, and stated in the integration notes with the margins.
     - sign-off timing; ``make cluster-crossings``, ``check-bad-crossings``
   * - P3
     - The floorplan check let the cluster's signal pins stand on any edge.
     - minor
     - Each port group is held to its edge.
     - ``make check-bad-pin-edges``
   * - P4
     - Flat timing gave the engines' SRAMs the global 5% derate, where the
       engine's constraints give them 10%.
     - minor
     - The engine's macro derate is applied in the flat session, and a macro
       left at the global derate fails the check.
     - ``make check-flat-timing``, ``check-bad-inputs``

Probes of Base 7
----------------

The row below comes from a one-line fault put into the RTL of Base 7 and
watched at the engine's ports with WINDOW_BYTES 64; the RTL was not changed
for it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P5
     - The decode took the next key's KEY_OFFSET from action bits 18:14,
       dropping bit 5, and every run of CI still passed: no run built the
       engines with a window above 48 bytes, where KEY_OFFSET 32 to 45 is
       within the reach; and at 48, where a KEY_OFFSET of 32 or more
       always breaks the reach rule and ends the parse with
       OUTSIDE_WINDOW, no run's states told the two decodes apart.
     - moderate (test)
     - A test, no RTL change: states with every KEY_OFFSET from 0 to 63,
       and with KEY_OFFSET 26 to 45 at the reach's edge for 64, each next
       key matched only at its own position, and the codes counted by the
       reach rule apart from the model. The cases run in ``errors`` at
       WINDOW_BYTES 48, and in ``key_offset`` at 48 and, with every engine
       built at 64, at 64, where the ``random`` runs also go.
     - ``errors``, ``key_offset``; ``make check-key-offset``,
       ``check-bad-key-offset``
