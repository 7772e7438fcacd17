Malimbe-PRS design plan
=======================

Malimbe-PRS turns the packet headers of one 400GbE port into 1,024-bit packet
header vectors (PHVs). Headers arrive from the ingress buffer on the west edge
as 512-bit beats. The input FIFO in the spine takes one beat a cycle, applies
the framing rules and holds up to 64 beats. Dispatch gives each header a 6-bit
sequence number and sends it to the next engine that has a free slot, over one
of two registered copies of the beat bus (one for the west engines, one for the
east engines).

Each of the four engines writes the header into its header buffer and parses
it in one of five contexts. A context walks the parse graph one state at a
time. In each state the engine looks up a 40-bit key in five slice tables,
ANDs the five 128-bit match words, picks the lowest matching rule and reads
that rule's 128-bit action. The action gives the next state, how far the
cursor moves and up to four extractions, which are written into the PHV banks.
When the parse ends, the engine reads the PHV out of its banks and offers it
with its sequence number and status on its ``phv_`` port.

The reorder buffer in the spine (64 entries of 1,024 bits, indexed by sequence
number) takes the four engines' returns in turn, one a cycle, and releases them
in arrival order to the two-entry PHV output stage, which drives the east
edge.

Software loads the tables through the 32-bit AXI4-Lite slave on the south edge,
which runs on ``aclk`` at half the core rate. A write to TBL_CMD is copied into
the ``clk`` domain through a toggle handshake and offered to all four engines
on one shared ``tbl_`` bus. Each engine slips the row write into a pipeline
slot that it keeps empty for the purpose, so a table write costs one packet
start and never stalls parsing.

What is seen at the ports and registers is defined in the interface
specification (doc/interface.rst). This plan derives the sizes, budgets and
layout behind it. Gate delays below come from the kit's SS Liberty (LVT,
0.63 V, 100 C) at a 30 ps input slew and a 2.9 fF load, unless a line says
otherwise. Every figure that rests on the macros' timing is an estimate,
because the macros have only a typical view.

Engine pipeline
---------------

The state loop
~~~~~~~~~~~~~~

A parse state takes five cycles from key register to next key register.

====== =================================================================================
Cycle  Work
====== =================================================================================
1      The key register drives the addresses of the five slice tables (one 8-bit slice each).
2      Five 128-bit words come out, are ANDed, and the lowest set bit is encoded to a 7-bit rule index and a hit bit.
3      The rule index drives the two action tables.
4      The 128-bit action word comes out and is registered.
5      The cursor moves by SHIFT, the error checks run, and the next key is selected from the window.
====== =================================================================================

Extractions are written to the PHV banks after cycle 5, outside the loop.

A context can only start its next state when its key is back in the key
register, five cycles later. With one context the tables would work one cycle
in five. With five contexts one cycle apart, the five stages are always full
and one context finishes a state per cycle. A sixth context would find no free
stage, and with four, one stage would always stand idle.

Cycle budgets at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle is 943 ps. We take off the 28 ps setup uncertainty and about 15 ps
for the 5% derate on the clock (launch and capture branches split below the
engine's root gate, with about 150 ps of tree on each side). That leaves 900 ps
for the data path, which carries a 5% derate too. The macros have only a
typical view, so their delays are derated by 10% instead, which turns the
218 ps clock-to-output into 240 ps. Setup and hold at the macro pins are 50 ps.

The kit has no multiplexer cell, so a 2:1 select is an AO22x1 with a decoded
select. The kit's scan flop (SDFHx1), which all registers become, has only QN,
and a register whose true value is needed pays an inverter after it.

.. list-table:: Representative delays (kit's SS Liberty, LVT)
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Delay (ps)
     - Use
   * - SDFHx1 clock to QN, plus INVx1
     - 75 + 27
     - Launch from a register
   * - SDFHx1 setup
     - 26
     - Capture
   * - AND5x1
     - 57
     - AND of five match bits
   * - AND4x1, OR4x1
     - 48, 57
     - Encoder and decode trees
   * - AO22x1
     - 45
     - 2:1 select, AND-OR trees
   * - NAND2x1, NOR2x1, AOI22x1
     - 27 to 31
     - First-one logic
   * - FAx1
     - 96
     - Three-operand add
   * - BUFx2 into 1.4 fF, slow and fast corner
     - 26, 13
     - Hold padding

Cycle 2 carries the AND and the encode, which the specification puts in one
cycle. The encode works in three ranks. Rank one takes groups of four match
bits and gives an any bit and a 2-bit local index. Rank two takes four such
groups, selects the first one that has a match and forms a 4-bit index. Rank
three does the same over the eight groups of sixteen and gives the 7-bit index
and the hit bit. That is about nine gate levels.

.. list-table:: Cycle 2, slice words to rule register
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ps
   * - Slice table clock-to-output, 218 ps with 10% (estimate)
     - 240
   * - Wire from the farthest slice table, about 50 um on M6
     - 10
   * - AND of the five words (AND5x1)
     - 57
   * - Priority encode, 128 bits to 7, three ranks
     - 390
   * - 5% derate on wire and gates
     - 23
   * - Rule register setup
     - 26
   * - Data path
     - 746
   * - Slack against 900 ps
     - 154

Cycle 5 carries the window byte select. The next key position
``p = c + SHIFT + KEY_OFFSET`` is an 8-bit sum of three operands. The position
then names a slot of the circular window (the 16-byte piece index modulo three
for a 48-byte window, and the byte within the piece), and four 48-to-1 byte
selects pick the key bytes. The error checks of the state run beside this path
and are shorter. Cycle 4 has about 600 ps to spare and can take them if cycle 5
needs relief.

.. list-table:: Cycle 5, action register to next key register
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ps
   * - Action register clock-to-output with the inverter after QN
     - 100
   * - Next key position, three 8-bit operands
     - 240
   * - Window slot of the position
     - 80
   * - 48-to-1 byte select for each key byte (decode, AND-OR tree)
     - 230
   * - Key input select, next state or a new packet's first key (AO22x1)
     - 45
   * - 5% derate
     - 35
   * - Key register setup
     - 26
   * - Data path
     - 756
   * - Slack against 900 ps
     - 144

.. list-table:: The five cycles
   :header-rows: 1
   :widths: 8 52 20 20

   * - Cycle
     - Path
     - Data path (ps)
     - Slack (ps)
   * - 1
     - Key register, address select, four hold buffers, slice table setup
       (estimate)
     - 341
     - 559
   * - 2
     - Slice words, AND, encode, rule register (estimate)
     - 746
     - 154
   * - 3
     - Rule register, address select, four hold buffers, action table setup
       (estimate)
     - 351
     - 549
   * - 4
     - Action word to action register (estimate)
     - 277
     - 623
   * - 5
     - Cursor move, key select, key register
     - 756
     - 144

The margin of the loop lies in cycles 2 and 5. The spare time in cycles 1 and 3
is where the hold padding of the macro inputs goes (see Memories), so those
cycles need no care. Of the roughly 150 ps left in cycles 2 and 5, 30 ps is
kept for the kit update, and the rest covers what placement and routing add
beyond these estimates. SLVT cells are the reserve on these two cycles. They
are about 20% faster than LVT, some 90 ps over the gates of cycle 2.

Throughput
~~~~~~~~~~

A seven-state header holds its context for 7 x 5 = 35 cycles. An engine with
five contexts finishes five packets in 35 cycles, one every seven, and four
engines deliver one packet every 1.75 cycles. That is 605.7 Mpps at 1.06 GHz
(606.0 Mpps at the 0.943 ns period). Minimum-size 400GbE carries
400e9 / ((64 + 20) x 8) = 595.2 Mpps, so we have 1.8% in hand. Put another way,
the engines keep up with minimum-size packets while headers average no more
than 7.12 states.

This holds only if a context starts its next packet with no lost cycle. One
lost cycle per packet makes a seven-state packet cost 36 cycles and drops the
rate to 589.1 Mpps at 0.943 ns, below the line rate. A queued packet's first
key (state 0, bytes 0 to 3) is therefore prepared while the old packet is still
parsing, so that it enters the key register in the cycle after the old packet
ends.

Queues and slots
~~~~~~~~~~~~~~~~

A seven-state packet spends about 50 cycles from the header input to the PHV
output: about 5 in the input register, FIFO and dispatch, 2 to reach the header
buffer, 35 in the loop, 4 to read the PHV out of its banks and about 4 through
the reorder buffer and the output stage. At one packet every 1.75 cycles
about 29 packets are in flight, so 64 sequence numbers leave a factor of two
for output backpressure and deeper headers. Each engine sees one packet every
seven cycles and holds about 7 of its 16 slots.

The window and its reach
------------------------

Each context keeps a circular window of WINDOW_BYTES, refilled in aligned
16-byte pieces from a 64-byte header-buffer read. The oldest piece is dropped
only once the cursor has left it, so up to 15 bytes of the window can lie
behind the cursor. The window therefore always holds WINDOW_BYTES less 15 bytes
from the cursor on, which is the reach (33 bytes at 48). A state's next key and
each extraction must lie within the reach of that state, and the
specification states this as a rule on the tables.

A state that goes on shifts by at most REACH less 4, which is 29 bytes. One
64-byte read that starts on a 32-byte line covers the new pieces that a state
can need after its shift, two at most with a 48-byte window and three at 64.
Each of the five positions of the loop has a read phase of its own, so each
context gets one read per state and a refill does not wait. Header beats are
written in the cycles whose context needs no refill, and the two-beat skid
buffer holds them meanwhile.

The reach needed by untagged Ethernet with IPv4 and TCP shows why 48 bytes is
the floor.

.. list-table:: Reach needed by an Ethernet, IPv4 and TCP header
   :header-rows: 1
   :widths: 16 10 14 26 18 16

   * - State
     - Cursor
     - Key bytes
     - Extractions
     - Next key (SHIFT + KEY_OFFSET)
     - Reach needed
   * - Start
     - 0
     - 0 to 3
     - 0 to 5, 6 to 11
     - 12 to 15 (12 + 0)
     - 16
   * - EtherType
     - 12
     - 12 to 15
     - none
     - 23 to 26 (2 + 9)
     - 15
   * - IPv4
     - 14
     - 23 to 26
     - 14 to 21, 22 to 29, 30 to 33
     - 34 to 37 (20 + 0)
     - 24
   * - TCP
     - 34
     - 34 to 37
     - 34 to 37
     - none (END)
     - 4

The IPv4 state needs 24 bytes, the first 20 for its extractions and 4 more for
the next key. The window is a whole number of 16-byte pieces, so the candidates
are 32, 48 and 64 bytes, with reaches of 17, 33 and 49. A 32-byte window cannot
serve the IPv4 state, and 48 is the smallest that can. A reach of 33 also
covers what one state can move, four extractions of at most 8 bytes.

WINDOW_BYTES is the parameter that moves the engine's size the most. Each
window byte costs 40 flops over the five contexts, plus its share of the refill
selects and of the key and extraction byte selects, roughly 5,000 to 6,000
cells between 48 and 64 bytes (estimate). The specification accepts 48 or 64,
the multiples of 16 in its range. The size target counts cells as placed, so
we place the engine at both values once the RTL is frozen and keep the one whose
placed count (scan flops and repair buffers in, taps and fill out) is nearer
24,000. The interface value of REACH follows the choice.

The specification's 108,000 cells count 24,000 an engine and 12,000 in the
cluster's own logic. The routed layouts of Base 4 hold 23,146 cells an
engine and 23,837 in the cluster, 116,421 in all, taps not counted
(``make cell-breakdown``, record Base 4):

.. list-table:: Placed cells by what they serve (taps and fill left out)
   :header-rows: 1
   :widths: 40 20 20

   * - Kind
     - Engine
     - Cluster
   * - Logic
     - 11,574
     - 8,313
   * - Registers (scan flops)
     - 6,042
     - 5,004
   * - Clock gates and clock tree
     - 491
     - 623
   * - Hold padding
     - 1,400
     - 2,297
   * - Port buffers
     - 1,730
     - 1,755
   * - Slew and timing buffers
     - 1,909
     - 5,845
   * - In all
     - 23,146
     - 23,837

The engine is 3.6% under its estimate. The cluster's logic and registers
(13,317) are near the 12,000 estimated, the output stage's second entry
being most of the difference. The rest of the cluster is buffering that the
estimate left out: the repeaters on the buses that cross the spine between
the engines, the register files and the PHV ports, and the hold padding of
the FIFO files' write data, whose 50 ps of hold the ``hdr_`` inputs do not
cover. On the base of release 1.0 (Base 3) these took 11,414 and 10,462
cells; the causes and their cuts are in the records Trace 1 and Base 4. The
size estimate is therefore 24,000 an engine and 24,000 for the cluster,
about 120,000 in all, and the kit update adds some 1,900 cells an engine and
550 in the cluster (Kit update 5).

Memories
--------

Every macro sits behind a wrapper. All macro pins are on one edge (the west
edge as drawn, on M4), and the macros block M1 to M4 over their area.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 17 17 8 8 14 14

   * - Use
     - Macro
     - Wrapper
     - Per engine
     - Spine
     - Size (um)
     - Area each (um2)
   * - Slice tables, one match bit per rule
     - fakeram_256x128
     - prs_sram_256x128
     - 5
     -
     - 16.72 x 84.00
     - 1,404.5
   * - Action tables, 64 bits each of the 128-bit action
     - fakeram7_128x64
     - prs_sram_128x64
     - 2
     -
     - 16.72 x 21.60
     - 361.2
   * - Header buffer, even and odd 32-byte lines
     - fakeram7_64x256
     - prs_sram_64x256
     - 2
     -
     - 33.25 x 46.80
     - 1,556.1
   * - PHV banks
     - fakeregfile_64x64
     - prs_regfile_64x64
     - 4
     -
     - 8.36 x 28.00
     - 234.1
   * - Input FIFO, 64 beats of 512 bits
     - fakeregfile_64x64
     - prs_regfile_64x64
     -
     - 8
     - 8.36 x 28.00
     - 234.1
   * - Reorder buffer, 64 PHVs of 1,024 bits
     - fakeregfile_64x64
     - prs_regfile_64x64
     -
     - 16
     - 8.36 x 28.00
     - 234.1

Each engine holds 13 macros of 11,793 um2, and the spine 24 of 5,618 um2. The
cluster holds 76 macros of 52,791 um2.

Header buffer
~~~~~~~~~~~~~

The two 64x256 macros hold 4,096 bytes, 256 bytes for each of the 16 slots.
Line ``l`` (0 to 7) of slot ``s`` is in bank ``l mod 2`` at row
``4s + l/2`` (rounded down). Any 64 bytes that start on a 32-byte line therefore come out in
one cycle, one line from each bank. A 512-bit beat ``j`` fills lines ``2j`` and
``2j + 1`` at row ``4s + j`` of both banks in one write. A read past line 7 is
past the header and returns zeros.

PHV banks
~~~~~~~~~

The four 64x64 register files hold 16 PHVs of 16 words. Word ``w`` of slot
``s`` is in bank ``w mod 4`` at address ``4s + w/4`` (rounded down). The four extractions of
one action must name words in four different banks, so they are written in one
cycle. A 256-bit array of written flags (one per word and slot) turns the first
write of a word in a packet into a full-word write with zeros outside the
field, and makes unwritten words read as zero. A PHV is read out four words a
cycle, in four cycles, into the engine's output register.

FIFO and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~

Eight register files side by side give exactly 512 bits per beat, and sixteen
give 1,024 bits per PHV, with no room for sideband bits. These sit in flop
arrays beside the macros: start, end and the 6-bit empty count for each FIFO
beat (512 flops), and the 12-bit status and a valid bit for each reorder entry
(832 flops). The sequence number is the reorder address and is not stored. The
reorder buffer's one write port takes a PHV a cycle, against an average of one
every 1.75 cycles.

The reorder buffer reads its entries in sequence order. A read is issued at an
edge where the entry at the read pointer is valid and the register files'
outputs are empty or are loaded into the output stage at that same edge. The
word then waits at the files' outputs until the output stage loads it. The
files do not keep their read data, which is unknown after any edge without a
read, so while the output entry it goes to is full the word is read again from
the held pointer at every edge, as the FIFO does with its waiting beat. The
entry's valid bit clears at the first read rather than at delivery. This is
safe because the FIFO counts outstanding headers against PHVs delivered at the
east edge and stops at 64, so sequence number ``s`` is handed out again, and
its entry written again, only after PHV ``s`` has left the cluster.

PHV output stage
~~~~~~~~~~~~~~~~

``phv_ready`` arrives 425 ps into the cycle, so the output stage lets it reach
only registers whose next value it selects, and none of the wide ones. The
stage holds two entries of 1,024 data and 12 status bits. The output pointer
picks the entry that drives ``phv_data`` and ``phv_status`` (a 2:1 select
after the registers), and ``phv_valid`` is that entry's valid flag. A transfer
clears the flag, flips the pointer and counts the delivery. A load pointer
names the entry to fill next, and that entry is loaded from the register files'
outputs only while its registered flag shows it empty. Each entry has its own
clock gate, opened by that load, so the data registers need no select at their
inputs. The loads, the gates and the files' read address and enable are all
built from registers.

.. list-table:: Registers that ``phv_ready`` reaches
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Next value on a transfer
   * - ``u_output.entry_valid_q``
     - 2
     - The flag of the entry taken clears
   * - ``u_output.output_pointer_q``
     - 17
     - Flips, in one copy for each PHV word and one for ``phv_valid`` and
       ``phv_status``
   * - ``u_output.delivered_count_q``
     - 7
     - Adds one, for the FIFO's count of outstanding headers
   * - ``u_counters.events_q``
     - 2
     - The PHVS event, and the ERRORS event for a code other than NONE

A single pointer register would drive all 2,072 select pins (both polarities
of 1,036 selects) through about six inverter stages, which is why it is kept
in copies of at most 128 select pins each.

Because a load waits for the registered flag, an entry taken at one edge is
loaded again at the next edge at the earliest. The two entries and the word
waiting at the files' outputs are just enough to deliver a PHV in every cycle
while ``phv_ready`` stays high. The table follows PHVs ``n`` onwards, already
written in the reorder buffer, from an empty stage, with ``phv_ready`` low at
edge 5 only.

.. list-table:: The output stage at each edge (state after the edge)
   :header-rows: 1
   :widths: 8 10 12 14 10 12 12 12 10

   * - Edge
     - ``phv_ready``
     - Transfer
     - Load
     - Read
     - Entry 0
     - Entry 1
     - File outputs
     - Pointer
   * - 1
     - 1
     -
     -
     - ``n``
     -
     -
     - ``n``
     - 0
   * - 2
     - 1
     -
     - ``n`` into 0
     - ``n+1``
     - ``n``
     -
     - ``n+1``
     - 0
   * - 3
     - 1
     - ``n``
     - ``n+1`` into 1
     - ``n+2``
     -
     - ``n+1``
     - ``n+2``
     - 1
   * - 4
     - 1
     - ``n+1``
     - ``n+2`` into 0
     - ``n+3``
     - ``n+2``
     -
     - ``n+3``
     - 0
   * - 5
     - 0
     -
     - ``n+3`` into 1
     - ``n+4``
     - ``n+2``
     - ``n+3``
     - ``n+4``
     - 0
   * - 6
     - 1
     - ``n+2``
     -
     - ``n+4`` again
     -
     - ``n+3``
     - ``n+4``
     - 1
   * - 7
     - 1
     - ``n+3``
     - ``n+4`` into 0
     - ``n+5``
     - ``n+4``
     -
     - ``n+5``
     - 0
   * - 8
     - 1
     - ``n+4``
     - ``n+5`` into 1
     - ``n+6``
     -
     - ``n+5``
     - ``n+6``
     - 1

From edge 3 on a PHV leaves at every edge at which ``phv_ready`` is high, and
the low cycle at edge 5 costs exactly that one cycle. At edge 6 neither entry
is free, so ``n+4`` is read again to keep it at the files' outputs. A PHV
written into the reorder buffer at one edge is read at the next, loaded at the
one after and can leave at the third, as before. In reset every valid flag
and pointer clears and both entries' status clears, so ``phv_valid`` is low
and ``phv_status`` is known from the edge that sets the reset state.

Hold padding
~~~~~~~~~~~~

The macros want 50 ps of hold at all corners. A register next to a macro
reaches its pins in about 32 ps at the fast corner, so with 8 ps of hold
uncertainty and some clock skew an input needs about 45 ps more, four BUFx2 at
about 12.6 ps each. An engine has about 1,930 macro inputs, so hold padding can
add up to 7,700 buffers per engine where registers sit right at the macros.
Pin channels leave room for five buffers per input, and inputs fed over longer
wires need fewer. Hold repair uses buffers of x1 drive or more and no HB delay
cells, which are all xp cells.

Floorplan
---------

Aspect ratios are height to width, as the flow's CORE_ASPECT_RATIO counts them.
Utilization is all placed instance area, macros included, over the core area.
The utilization targets (the engine's 52%, within 50 to 54%) are the
floorplan's figures at placement: cells, taps and macros over the core after
placement, before the clock tree and hold repair, which add about two points.
The outline check judges that figure and reports the final one beside it. The
die area and the aspect ratio of each level are goals of the sign-off limits
from RTL freeze on (engine 29,700 to 30,900 um2 at 1.45 to 1.55, cluster
173,300 to 180,400 um2 at 1.95 to 2.05).

Engine outline
~~~~~~~~~~~~~~

We assume 24,000 cells at 0.133 um2 each (3,200 um2, about nine placement sites
of 0.054 by 0.27 um). With the macros that is 14,993 um2, and at 52% the core
is 28,833 um2. At 1.5:1 the core is 138.6 um wide and 208.0 um tall, which we
round to 139 by 208 um (51.9%). In general the width is
sqrt((11,793 um2 + placed cell area) / (0.52 x 1.5)) and the height 1.5 times
the width. The outline is recomputed from the placed cell area at RTL freeze.
At 0.15 um2 a cell it would be 140.5 by 210.7 um.

All engine pins sit on the south edge, the one that faces the spine. The five
slice tables and the two action tables stand in one row along the north edge.
Their 117 um leaves 22 um for pin channels. Mirroring alternate macros so
that pin edges face each other in pairs gives four channels of about 5.5 um,
which hold the hold padding, the AND gates and the encoder. If these channels
congest, the two action tables can stand one above the other in the sixth
column, which leaves three channels of about 12.9 um. The header buffer sits at
the west end of the pin edge above the ``hdr_`` pins, and the PHV banks at the
east end above the ``phv_`` pins. The contexts, windows, key select and
extraction logic fill the 77 um between the table row and the header buffer.

The engine has 1,733 pins on its 139 um south edge. Pins on a horizontal edge
go on the vertical layers, M3 at 0.036 um and M5 at 0.048 um, which give 3,861
and 2,896 tracks. With a pin on alternate tracks there are 3,378 places, so
the pins take 51%. The 528 ``hdr_`` pins need 22 um of edge under the header
buffer, and the 1,044 ``phv_`` pins 43 um under and beside the PHV banks.
``clk`` sits at the middle of the edge, and the ``tbl_``, scan and status pins
between the two groups.

Cluster outline
~~~~~~~~~~~~~~~

The cluster is 2:1. Two engines and a 12 um channel make it
2 x 139 + 12 = 290 um wide, so it is 580 um tall. The two engine rows and their
2 um gaps to the spine take 420 um, which leaves a spine of 160 um (in general,
the engine width plus 20 um). The core is 168,200 um2, and the spine 46,400 um2.
The spine logic (24 register files and about 12,000 cells) fills about a
sixth of the spine. Its height comes from the aspect ratio and from the wiring
below, not from its area.

The north engines are placed R0 with their pins facing south, and the south
engines MX with their pins facing north. Mirroring about the horizontal axis
keeps ``hdr_`` pins at the west end and ``phv_`` pins at the east end of each
engine. The spine holds, from west to east, the input FIFO, dispatch with its
two bus copies, the AXI4-Lite slave and registers, the reorder buffer and the
output stage.

.. code-block:: text

  x (um) 0                 139    151               290
     580 +-------------------+----+-------------------+
         | NW engine, R0     |    | NE engine, R0     |
         | tables            | N  | tables            |
         | logic             | ch | logic             |
         | hdr buf   phv bks |    | hdr buf   phv bks |
     372 +-- pins facing S --+    +-- pins facing S --+
     370 +--------------------------------------------+
   hdr   | input | dispatch | AXI4- | reorder | out   |  phv
   west  | FIFO  | copies   | Lite  | buffer  | stage |  east
     210 +--------------------------------------------+
     208 +-- pins facing N --+    +-- pins facing N --+
         | hdr buf   phv bks |    | hdr buf   phv bks |
         | logic             | S  | logic             |
         | tables            | ch | tables            |
         | SW engine, MX     |    | SE engine, MX     |
       0 +-------------------+----+-------------------+
                         s_axi_, aclk, aresetn

Cluster pins and tracks
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pins against edge length (a pin on alternate tracks)
   :header-rows: 1
   :widths: 24 12 32 16 16

   * - Edge
     - Pins
     - Length and layers
     - Places
     - Used
   * - West, spine end
     - 524
     - 160 um, M4 and M6
     - 2,917
     - 18%
   * - East, spine end
     - 1,038
     - 160 um, M4 and M6
     - 2,917
     - 36%
   * - South channel
     - 116
     - 12 um, M3, M5 and M7
     - 385
     - 30%
   * - North channel
     - 81
     - 12 um, M3, M5 and M7
     - 385
     - 21%

The AXI4-Lite wires then run 208 um north through the south channel, and the
scan wires south through the north channel, each well under the channel's 770
vertical tracks.

The horizontal traffic through the spine is the tightest. Across the middle of
the spine run the PHV returns of the two west engines (2 x 1,043 wires), their
``phv_ready``, the east copy of the dispatch bus (528), the ``tbl_`` bus (141)
and some scan and status wires, about 2,800 in all. M4 and M6 give 3,333 and
2,500 tracks over 160 um, so the crossing takes about 48% of them before the
power straps. M2 stays for local wiring. The reorder buffer's register files
block M1 to M4, so they stand at the east end where the returns end, not
across their path.

Clocks and resets
-----------------

Clocks and modes
~~~~~~~~~~~~~~~~

``clk`` runs at 943 ps and ``aclk`` at 1,886 ps. ``aclk`` is divided outside
the cluster and its rising edges fall on every second ``clk`` edge at the pins,
so we time the two clocks together, with no clock groups. The worst case for a
path from ``clk`` to ``aclk`` is a launch on the ``clk`` edge between two
``aclk`` edges, which leaves one ``clk`` period. A path from ``aclk`` to
``clk`` also gets one ``clk`` period. Hold between the two is a same-edge
check, so the ``aclk`` tree must reach its crossing registers with the same
insertion delay as the spine's ``clk`` tree. Because the ``clk`` side cannot
tell which of its edges ``aclk`` samples, each request and acknowledge between
the domains is a toggle that holds until it is answered. A ``clk`` register
that the ``aclk`` side reads is an ordinary timed path of one ``clk`` period.

The chip divides ``aclk`` from ``clk`` and builds both trees, so the two pins
never arrive exactly together. We give the chip 20 ps between them, either
way, and time every crossing with it as inter-clock uncertainty on top of the
usual margins (48 ps setup and 28 ps hold in all). A late ``aclk`` shortens hold
into ``aclk`` and setup out of it, and an early one the other two checks. The
crossings' setup has over 100 ps to spare, so the budget costs hold padding on
the 36 AXI read registers and the 147 table copy registers alone. The layout
flow pads hold into ``aclk`` 15 ps further, because its extraction reads the
``aclk`` tree early.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en``
is 1 and both clocks run at 10 ns in phase from the tester. The constraints
hold ``scan_en`` by case analysis in each mode, and all clock gates are forced
open in ``shift`` through its test enable, which ``prs_clock_gate`` ties to
``scan_en``.

Clock gating
~~~~~~~~~~~~

Each engine gates almost its whole clock at its root. A small ring stays on the
free clock: the ``hdr_valid``, ``tbl_valid`` and ``rst_n`` port registers and
the gate's enable logic. The root gate opens on reset, on ``hdr_valid`` or
``tbl_valid`` at the pins, and while the engine holds a context, a queued
header, a pending table command or a PHV. The engine lowers ``hdr_ready`` and
``tbl_ready`` one cycle before the gate closes, and a ready follows a valid at
an idle engine within four cycles, or for a fill within 260, with its last row.
Every gate's enable includes its domain's reset, so a synchronous reset reaches
registers behind a closed gate. Smaller gates cover each context's window, the
engine's PHV output register and, in the spine, the input register, the
dispatch copies, the sideband arrays and the output stage. The macros' clock
pins hang on the register tree behind these gates.

Trees
~~~~~

The cluster's ``clk`` pin is at the west end of the spine, at mid-height. The
engine clock pins, at the middle of each engine's pin edge, then lie at
(69.5, 208), (220.5, 208), (69.5, 372) and (220.5, 372) um, symmetric about the
spine centre. A trunk from the pin to the centre and an H to the four pins is
about 300 um to each engine, about 185 ps with buffers 75 um apart
(estimate). Inside the engine the root gate and about four buffer levels add
about 200 ps. The spine registers are balanced to the sum, about 385 ps.
The tree builder cannot see inside the engines, so it is given their insertion
delay from their timing model, and flat timing across both levels judges the
result. The ``aclk`` tree, which reaches about 300 registers from the south
channel, is built to the same latency at its crossing registers.

Resets
~~~~~~

Both resets are synchronous at their pins and registered there. The core reset
takes all ``clk`` registers to their reset state on the fourth edge after the
pin register samples it low. The spine's units get the pin register and three
more stages. The engines' ``rst_n`` pins are driven from the second stage, and
each engine adds a pin register and one more stage. Both paths are four
registers deep, so spine and engines leave reset in the same cycle.

Idle power
~~~~~~~~~~

Standard-cell power with no headers flowing must stay under 15% of full load.
A register costs about 2 uW of clock power at 1.06 GHz with its share of the
leaf tree (estimate from the kit's typical Liberty). Full load is then about
18 mW of cell power in each engine (about 6,200 registers and their logic) and
about 20 mW in the spine (about 5,500 registers and the long buses).

.. list-table:: Standard-cell power, typical corner (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Engines (4)
     - Spine
     - Share of full load
   * - Full load
     - 72 mW
     - 20 mW
     - 100%
   * - Idle, no clock gated
     - 50 mW
     - 11 mW
     - 66%
   * - Idle, engine root gates only
     - 0.6 mW
     - 11 mW
     - 13%
   * - Idle, engine root gates and spine gates
     - 0.6 mW
     - 1.1 mW
     - 2%

The engine root gate alone brings the ratio just under the limit, so the
spine's wide registers need their gates too. What remains idle is leakage
(about 0.13 mW per engine at 35% SLVT), the free ring, the trunk to the four
engines and a few hundred ungated spine registers. Leakage at the slow corner
is seven to ten times the typical figure, which still leaves the ratio near 6%.
The figure that counts comes from the idle and sustained-workload runs.

Timing budgets
--------------

Margins
~~~~~~~

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Cells and nets
carry 5% derates early and late, and the macros 10%. The base layout keeps
30 ps of setup slack at the slow corner for the kit update. The update raises
unit capacitance on M1 to M7 by 8%. Wire is about a third of a stage's load in
the loop, which adds about 1.5% to gate delay, some 8 ps over the 500 ps of
gates in cycle 2 or 5. Long spine wires with repeaters (about 100 ps of
wire-dominated delay) lose up to 8 ps more. A cell that has no x1 twin becomes
two cells, about 30 ps on the path that used it. The 30 ps covers the wire
effect with room to spare and one remapped cell on a path, and the ECO's
timing repair covers the rest.

Cluster ports
~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
tree's insertion delay is not charged to them, only the spread of those
registers around the mean. Each interface's port registers sit on one branch
for that reason. The outside delays are the specification's, and the inside
budget is the rest of the period.

.. list-table:: Cluster port budgets
   :header-rows: 1
   :widths: 18 10 12 12 32 16

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Inside path (estimate)
     - Left (ps)
   * - ``hdr_`` inputs
     - ``clk``
     - 380
     - 563
     - Input buffer, register at the west edge, setup, uncertainty (115)
     - 450
   * - ``hdr_ready``
     - ``clk``
     - 380
     - 563
     - Register, BUFx2 into 4 fF, uncertainty (165)
     - 400
   * - ``phv_`` outputs
     - ``clk``
     - 425
     - 518
     - Pointer copy to 128 selects, AO22x1, BUFx4 into 10 fF,
       uncertainty (300)
     - 218
   * - ``phv_ready``
     - ``clk``
     - 425
     - 518
     - Input buffer, 28 registers of the output stage and counters
       (274, below)
     - 244
   * - ``s_axi_``
     - ``aclk``
     - 945
     - 941
     - 208 um through the south channel with two repeaters, register (230)
     - 710

The ``phv_`` outputs pay for the output stage's 2:1 select. A pointer copy
drives 64 selects from its QN and 64 more through an inverter, about 170 ps
into some 45 fF of pins and wire along the east edge (estimate), and the select
adds 45 ps before the port buffer. ``phv_ready`` reaches only the 28 registers
listed under PHV output stage, all on the ungated clock.

.. list-table:: ``phv_ready`` to the registers it reaches (estimate)
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ps
   * - Input buffer at the pin (BUFx4)
     - 25
   * - Wire to the output stage's control registers, about 30 um
     - 5
   * - Transfer, ``phv_ready`` with the offered entry's flag (NAND2x1, INVx1)
     - 55
   * - Two BUFx4 levels to the 28 register inputs
     - 60
   * - Next value at the register, a flag clear, pointer flip or count select
       (AO22x1)
     - 45
   * - 5% derate on wire and gates
     - 10
   * - Register setup
     - 26
   * - Spread of the 28 registers' clock around the mean arrival
     - 20
   * - Uncertainty
     - 28
   * - Inside path
     - 274
   * - Left against 518 ps
     - 244

Route 9, the layout of the re-frozen base, leaves less on both ports than
these estimates: +91.2 ps from ``phv_ready`` to ``delivered_count_q`` and
+70.9 ps to the ``phv_`` outputs at the slow corner, on extracted wires. The
``phv_ready`` path runs through three slew buffers to the registers, which
the placer puts beside the selects that they drive.

The AXI4-Lite ports are timed on ``aclk`` at the boundary. The inside budgets
are generous, so the port registers need not stand at the pins, but keeping
each interface's registers together holds the port skew down.

The scan ports need no exception. In ``func`` they are timed at the functional
clock, with 150 ps outside for the inputs and 300 ps for the outputs. Each
engine wants its scan inputs about 130 ps ahead of its clock pin, which the
tree reaches some 280 ps before the spine's registers, and the south engines
lie about 400 um from the scan ports on the north edge, so the inputs get the
smaller share. In ``shift`` the ports get 3 ns outside at the tester's 10 ns,
and ``scan_en`` is held by case analysis in both modes. The layout flow, which
leaves ``scan_en`` free so that the shift paths get hold repair, takes it as
settled at the mean clock arrival.

Engine ports
~~~~~~~~~~~~

Every engine port is registered next to its pin, so a boundary path runs from
a spine register to an engine register or back. The one exception is
``phv_ready``, which comes from a cluster register and reaches the engine's
four return sequence registers and its sixteen slot free flags, never a macro
pin or a clock gate enable. Registering it again would let one PHV be taken
twice. Boundary paths see about 30 ps of clock derate,
because the spine's and the engine's clocks split at the spine centre with
about 300 ps of tree on each side.

.. list-table:: Engine port budgets
   :header-rows: 1
   :widths: 30 8 10 10 42

   * - Ports
     - Dir
     - Inside (ps)
     - Outside (ps)
     - Worst side (estimate)
   * - ``hdr_valid``, ``hdr_data``, ``hdr_sop``, ``hdr_eop``, ``hdr_empty``,
       ``hdr_seq``, ``tbl_`` inputs, ``rst_n``
     - in
     - 300
     - 643
     - Outside: bus copy register, about 100 um with a repeater, derates
       (245)
   * - ``hdr_ready``, ``tbl_ready``, ``busy``, ``phv_valid``, ``phv_data``,
       ``phv_seq``, ``phv_status``
     - out
     - 300
     - 643
     - Outside: 150 um to the reorder buffer, 4:1 select, register file setup,
       derates (330)
   * - ``phv_ready``
     - in
     - 500
     - 443
     - Inside: a buffer, the transfer gate and the next-state logic of 20
       registers, setup, derates (401 in the engine's sign-off run on the
       fixed RTL, +99.0 ps of slack at SS, worst at the slot free flags)

Both sides count the 28 ps uncertainty, so the split holds it twice. Flat
timing across the two levels counts it once and is the final judge.

Power
-----

Macro power
~~~~~~~~~~~

The specification's figures are added to each macro's Liberty power. The
Liberty gives 1.345 pJ per clock edge, which is 2.85 mW per clock pin at
1.06 GHz. The register files have two clock pins.

.. list-table:: Macro power at 1.06 GHz
   :header-rows: 1
   :widths: 28 14 18 14 13 13

   * - Macro
     - Added (mW)
     - Clock pins (mW)
     - Each (mW)
     - Engine
     - Spine
   * - fakeram_256x128
     - 4
     - 2.85
     - 6.85
     - 5
     -
   * - fakeram7_128x64
     - 2
     - 2.85
     - 4.85
     - 2
     -
   * - fakeram7_64x256
     - 5
     - 2.85
     - 7.85
     - 2
     -
   * - fakeregfile_64x64
     - 2
     - 5.70
     - 7.70
     - 4
     - 24

An engine's macros draw 90.5 mW and the spine's 184.9 mW. With the cell power
above, an engine draws about 108 mW over 28,912 um2 (3.75 W/mm2), the spine
about 205 mW over 46,400 um2 (4.4 W/mm2), and the cluster about 640 mW, some
0.9 A per rail at the typical 0.7 V.

IR drop
~~~~~~~

The static drop is held within 3% of the supply on each rail. An engine cell
sees the cluster grid's drop plus the engine's own, so the budget is split
between the levels. The cluster needs the larger share because of the spine's
density. The sign-off command's notes on
this kit give one measured point, 1.3% at 1.6 W/mm2 with each rail's bumps
50 um apart and feed points on the straps under a 16 um pad. Drop scales with
current density and with the square of the bump pitch. At 40 um that gives
1.3% x (4.4 / 1.6) x (40 / 50)^2 = 2.3% under the spine and 1.95% over the
engines (estimates). The cluster therefore takes 2.4% and the engine 0.6%. The
same notes give about 0.2% for a block's own drop, well inside 0.6%. An engine
cell then sees about 2.2% in all, and a spine cell about 2.3%, which is the
tight one.

Grid
~~~~

The engine has M1 and M2 rails, vertical M5 and horizontal M6 straps, and its
power pins on M6. Straps over the macros reach their M4 supply stripes. The
cluster drops vertical M7 straps over each engine, where it routes no signals,
and joins the engine's M6 pins at each crossing. M6 and M8 both run
horizontally and the south engines are mirrored, so only vertical M7 straps
meet the engine straps in both orientations. Horizontal M8 and vertical M9
straps form the cluster mesh, sized for the spine's density over the whole
cluster. Power enters through bumps on a 40 um pitch for each rail, about 10 mA
per bump over the spine, modelled as feed points on the M9 straps under each
bump. The ir check at both levels, with this feed model and the engines'
power from the cluster workload, gives the real figures.

Scan
----

Scan is full and synchronous, with chains by clock domain, each under 1,500
registers. Flops are swapped to the kit's scan flop after the floorplan and
stitched by location after a first placement. Scan ports stand in the RTL with
their outputs tied low until then.

.. list-table:: Scan chains (register counts are estimates)
   :header-rows: 1
   :widths: 20 12 10 28 30

   * - Level
     - Domain
     - Chains
     - Registers
     - Longest chain
   * - Engine (each)
     - ``clk``
     - 8
     - 6,200 (6,850 at 64 bytes)
     - about 860
   * - Cluster logic
     - ``clk``
     - 7
     - 5,500
     - about 790
   * - Cluster logic
     - ``aclk``
     - 1
     - 300
     - about 300
   * - Cluster in all
     -
     - 40
     -
     - about 860

The engine would need more than 12,000 registers to overflow its eight chains.
A load takes about 860 cycles, 8.6 us at 100 MHz. ASAP7's scan flop (SDFHx1)
has only QN, so the bit shifted into a chain is inverted at each flop, and
``scan_out`` shows it inverted when the chain length is odd. The flow records
each chain's length for the shift simulation. The flops that have Q but no scan
twin (DFFHQx4) are not used. No ASAP7 scan flop has an asynchronous reset,
which is one reason all resets in the design are synchronous.

Cell mix and the kit update
---------------------------

SLVT stays under 35% of the cells at each level, and LVT is the main flavour.
The estimates above close in LVT with about 150 ps to spare, so SLVT is the
repair reserve for the two tight cycles. It leaks about ten times as much as
LVT, so a level at the 35% cap spends most of its leakage there.

After base closure the kit update bans all cells below x1 drive, in all Vt
flavours.
The ECO runs on the frozen routed databases and keeps outlines, macros and pins.

* The Liberty has 61 xp cells per Vt, and 35 functions exist only in xp form
  (AOI333xp33, NAND5xp2, HAxp5, MAJIxp5, the HB delay cells and others). The
  ECO resizes cells that have an x1 twin and remaps the logic of the others.
* Unit capacitance on M1 to M7 rises 8% in the layer RC and in the extraction
  rules, set by a script from the installed kit. The platform gives M1 only a
  token capacitance in its layer RC, so M1 changes through extraction alone.
* Hold repair in the base already uses buffers of x1 drive or more and no HB
  cells, so the padding does not grow in the update.
* FILLERxp5 is the only one-site filler. FILLER and the DECAP cells are an even
  number of sites wide and the tap-with-filler cell three sites wide, so any
  gap of two sites or more can be filled without an xp cell, and only a
  one-site gap cannot. The base and the ECO legalize with one-site gaps
  disallowed, check the placement the same way, and fill from FILLER, the DECAP
  cells and the tap-with-filler cell. The filler step stops with an error on a
  one-site gap, so a miss cannot pass unseen.
* The engine's 48% of free area absorbs the wider x1 cells. The ECO reports
  its area and slack cost at both levels.
* Free area is not enough where the cells stand packed. In the cluster, the
  repeaters of the nets that cross the spine at the height of the register
  files land in the channels between the file columns, and the middle channel
  was 64% filled on route 9. There two in three xp cells had no free site
  beside them, the ECO's legalization moved cells up to 36 um, and the ECO
  did not route (records Cluster ECO 2 and Cluster route 4). The cluster's
  clock tree and global route stages therefore keep one free site on each
  side of every cell, and the repair on the routes and the ECO legalize
  without that padding: on route 11, 4,067 of the 4,943 xp cells can take
  their x1 replacement where they stand (``make eco-cluster-room``).

Spare gates
-----------

A change found after release should cost metal and via masks only, so both
levels carry spare gates from Base 5 on. A later change then rewires spares
and leaves every base cell where it is.

The mix follows the logic that a change would touch. The synthesized logic of
both levels is dominated by two-level select and merge gates: the engine has
1,618 OAI22, 1,137 AOI22, 916 NAND2, 499 NOR2 and 461 OAI21 among its gates,
and the cluster 2,082 AOI22, 1,800 OAI22 and 1,443 NAND2, with only 14 XOR or
XNOR gates at both levels together. AO22 is therefore the wide spare, and
XOR2 is left out (an XOR costs three of the simple spares). A group holds:

==========  =====  ============================================
Cell        Count  Serves
==========  =====  ============================================
INVx1       4      polarity, and a patch's last stage
BUFx2       1      a long net inside a patch
NAND2x1     4      AND and OR terms with either polarity
NOR2x1      4
AOI21x1     3      two-level terms in one stage
OAI21x1     3
AO22x1      1      a select or a merge of two terms
TIELOx1     2      ties the group's 44 inputs, 24 at most on each
==========  =====  ============================================

A trial mapping of the first revision's engine patch onto three groups of
the first mix (two AOI21 and two OAI21 a group, three AO22) asked for ten
OAI21 and used one AO22, so the patch spread over six groups. The mix above
gives the two-level gates a third each and keeps one AO22.

Every gate is x1 or stronger, so the kit update's ban of the xp cells leaves
it as it is, and in LVT, the main flavour. We add no spare flops. Both changes
that the specification has seen after release alter next-state and response
logic only, and a spare flop would need a scan link and a clock tree leaf, and
would stop the tree builder if it were dont_touch. A change that adds state
cannot be taken in metal, and that is a known limit.

The groups are placed after global placement, before the first repair. The
placed logic cells (cells over a macro, which legalization moves later, left
out) are covered by circles round group sites: a greedy cover takes the site
on a 4 um grid, off the macros, that reaches most cells still without a
group, and centres it on them. The cluster's circles are 45 um, which leaves
5 um of the 50 um aim to the group's own spread. The engine's are 25 um,
because a change in its state loop must close in one 943 ps cycle, and x1
spares two groups apart (some 30 um) cost about 100 ps a stage. The spare
cells are capped at 3% of the logic cells at that point. Each group is laid out in two rows at its site and legalized with the
rest. The gates' inputs are tied low, the gates and their tie nets are
dont_touch, and their outputs are left open, so repair, the clock tree and the
kit update's ECO pass them by.

From Base 6 on, the engine also has two groups of its own beside the
decision register (``u_context.decision``, 151 bits), at the mean place of
its bits after global placement, one above the other. The register takes
the state loop's checks and error order at the end of the cycle, with 110 to
185 ps to spare at the kit update; a patch there must read late nets and end
at the register. On Base 5 the nearest cover groups stood 20 to 30 um away,
and the error-order revision's 40 spares missed setup by 143 ps (Metal ECO
1); with the two groups beside the register the same patch met setup (Metal
ECO 2). This
was designed knowing that revision: it shows that the method closes with
spares beside the loop's end, not that Base 5's cover would have. The two
groups count against the 3% cap.

=======  ======  =====  ======  =========================================================================================
Level    Groups  Cells  Radius  Round the groups
=======  ======  =====  ======  =========================================================================================
Engine   20      440    25 um   context (decode and windows), PHV banks, input, tables; two at the decision register
Cluster  17      374    45 um   reorder buffer, output stage, FIFO, dispatch, AXI and tables
=======  ======  =====  ======  =========================================================================================

The counts are Base 7's, from the run at a06bbc5 (``build/*/reports/spares/groups.txt``).

Spares are counted apart in ``make cell-breakdown``, and in use once their
output drives a net. Their inputs never switch, so they cost leakage alone.

A metal-only change is taken on the kit-updated routed database. The revised
RTL is synthesized as the base was, and the two netlists are simulated side by
side on random values at every register, macro pin and input port. Register,
macro and output pins whose values differ are the change. Each changed pin's
new value is first sought as its old value with bits set and cleared by terms
of nets that the routed level already has, and otherwise the revised netlist's
gates are taken back only as far as nets that the routed level carries. That
logic is synthesized onto the spare cells alone, with each input at its net's
arrival, and placed on the free spares nearest the pins it serves. Only the
nets whose pins change are routed again, with every other net held, below the
held layers. A net with wires on a held layer keeps them, and the router joins
the new pins to the nearest of its wires below the held layers (a tap); every
tapped net is checked to be one piece in the open tools' extraction, and a
tap that is not moves.

The first change so taken was the revision of the error order and of the RO
write response, on Base 6 (Metal ECO 2, with the patched copies of the RTL and
testbench in ``eco/metal``, which runs at commit 09df325). From Base 7 on the
RTL carries the revision, and the metal ECO is not part of the build.

Verification
------------

The reference model and the testbench are written from the interface
specification. The cluster testbench tests the engines where they stand. Its
runs cover parse graphs, each error code, framing, random traffic under
backpressure, table writes in mid-traffic, each reset alone and together, the
engine clock gate closing, an idle run and the sustained workload.

The sustained workload sends seven-state headers of 64-byte packets in each
cycle that ``hdr_ready`` allows, with ``phv_ready`` high and no table commands.
It counts the packets delivered over whole seven-cycle periods in steady state
and prints them per microsecond at the bench's core period. The goal is
605.7 Mpps, and the ideal at 0.943 ns is 606.0, so one lost cycle per packet
(589.1) fails it. Its activity and the idle run's give the idle ratio.

The engine is signed off first, then the cluster with the engine's views, each
with a configuration of its own. Project scripts add flat timing across both
levels, a scan shift simulation through each chain, a four-state simulation in
which no control output is unknown after reset, and a check that holds the
placed design to the floorplan and scan targets of this plan. The ECO'd build
is signed off again at both levels.
