Malimbe-PRS interface specification
====================================

Malimbe-PRS parses packet headers for one 400GbE port. Headers enter the
cluster on a 512-bit stream, are parsed by four identical engines against
ternary rules held in SRAM tables, and leave as 1,024-bit packet header vectors
(PHVs) in the order in which they arrived. Software loads the tables through a
32-bit AXI4-Lite port. This page defines what is seen at the ports and in the
registers, fully enough to verify the design from. The plan (the companion
document) derives the sizes, budgets and floorplan.

Everything below counts bits from 0 at the least significant end. A byte ``b``
of a bus is bits ``8b+7`` to ``8b``.

Parameters
----------

============== ======= ================================================
Name           Value   Meaning
============== ======= ================================================
WINDOW_BYTES   48      Bytes of each context's circular window (32 to 64 accepted, at least 48 used)
REACH          33      WINDOW_BYTES less 15: bytes that the window holds from the cursor on
RULES          128     Rules of each engine
CONTEXTS       5       Packets that each engine parses at once
SLOTS          16      Packets that each engine holds, parsing, queued or returning
STATE_LIMIT    16      States after which a parse ends
HEADER_BYTES   256     Largest header (four beats)
============== ======= ================================================

Clocks and modes
----------------

============ =============== ===================================================
Clock        Period (func)   Use
============ =============== ===================================================
``clk``      0.943 ns        Everything except the AXI4-Lite slave
``aclk``     1.886 ns        The AXI4-Lite slave and its registers
============ =============== ===================================================

``aclk`` is divided from the core clock outside the cluster. Its rising edges
coincide with every second rising edge of ``clk`` at the cluster's pins, so the
two clocks are timed together and no synchronizer stands between them. Because
the ``clk`` side cannot tell which of its edges ``aclk`` samples, no signal
crosses between the domains as a one-cycle pulse: requests and acknowledges
are toggles that hold until the other side answers.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run in phase at 10 ns.
In the ``func`` mode ``scan_en`` is 0.

Cluster ports
-------------

================== ===== ======== =======================================================
Port               Dir   Clock    Meaning
================== ===== ======== =======================================================
clk                in             Core clock
rst_n              in    clk      Core reset, active low, synchronous
hdr_valid          in    clk      A header beat is offered
hdr_ready          out   clk      The cluster takes a beat in this cycle if one is offered
hdr_data[511:0]    in    clk      Beat data, header byte ``64j+i`` of beat ``j`` at byte ``i``
hdr_sop            in    clk      First beat of a header
hdr_eop            in    clk      Last beat of a header
hdr_empty[5:0]     in    clk      Unused bytes at the top of the last beat (0 to 63)
phv_valid          out   clk      A PHV is offered
phv_ready          in    clk      The receiver takes the PHV in this cycle
phv_data[1023:0]   out   clk      PHV, word ``w`` at bits ``64w+63`` to ``64w``
phv_status[11:0]   out   clk      Final state (7:0) and error code (11:8)
aclk               in             AXI4-Lite clock
aresetn            in    aclk     AXI4-Lite reset, active low, synchronous
s_axi_aw*          in    aclk     Write address channel (valid, ready, 16-bit addr)
s_axi_w*           in    aclk     Write data channel (valid, ready, 32-bit data, 4-bit strobe)
s_axi_b*           out   aclk     Write response channel (valid, ready, 2-bit resp)
s_axi_ar*          in    aclk     Read address channel (valid, ready, 16-bit addr)
s_axi_r*           out   aclk     Read data channel (valid, ready, 32-bit data, 2-bit resp)
scan_en            in             Scan shift enable
scan_in[39:0]      in             Scan chain inputs (bits 31:0 feed the engines' chains)
scan_out[39:0]     out            Scan chain outputs
================== ===== ======== =======================================================

A transfer happens at a rising clock edge at which both valid and ready are
high. On every valid/ready interface of the cluster and of the engines, the
sender holds valid and its data from the cycle it raises valid until the
transfer, and ready may rise or fall in any cycle.

Header input
------------

A header is one to four beats. The first carries ``hdr_sop`` and the last
``hdr_eop`` (a one-beat header carries both). On the last beat, ``hdr_empty``
counts the unused bytes at its top, so a header of ``n`` beats is
``64n - hdr_empty`` bytes long (L). ``hdr_empty`` is ignored on other beats.

The input keeps one bit of framing state, whether a header is open.

* A beat with ``hdr_sop`` while no header is open opens one.
* A beat without ``hdr_sop`` while no header is open is dropped.
* ``hdr_sop`` on a beat while a header is open is ignored, and the beat counts
  as the next beat of the open header.
* Beats after the fourth of a header are dropped, and their ``hdr_eop`` still
  closes the header. The header is then 256 bytes long.
* After a core reset the input is closed, so beats are dropped until a beat
  with ``hdr_sop``.

Dropped beats are counted in the DROPPED register. Header bytes at positions
``L`` to 255 read as zero in every key and extraction.

The cluster numbers the headers that it opens with a 6-bit sequence number,
from 0 after a core reset. At most 64 headers are outstanding, between the
header input and the PHV output, and ``hdr_ready`` is low while that many are.
With one packet every 1.75 cycles and every header parsed in seven states, the
input takes a beat in every cycle that offers one (see Throughput).

Parsing
-------

Each header is parsed by one engine as a walk over states. A context holds
the packet's cursor (the byte position where the current protocol header
starts, 0 at first), its state (0 at first) and its count of states.

In each state, the engine forms a 40-bit key from the 8-bit state and four
header bytes ``H[p]``, ``H[p+1]``, ``H[p+2]`` and ``H[p+3]``, where ``p`` is
the key position (0 for the first state). The key is cut into five 8-bit slices:

======= ===========
Slice   Key bits
======= ===========
0       State
1       ``H[p]``
2       ``H[p+1]``
3       ``H[p+2]``
4       ``H[p+3]``
======= ===========

Slice table ``k`` has 256 rows of 128 bits. Rule ``r`` matches when bit ``r``
of row ``slice k`` is 1 in all five slice tables. The matching rule with the
lowest index wins. When no rule matches, the parse ends with code NO_MATCH.

The winning rule's 128-bit action word gives:

=========== ============ =========================================================
Bits        Field        Meaning
=========== ============ =========================================================
7:0         NEXT_STATE   State of the next key
13:8        SHIFT        Bytes that the cursor moves
19:14       KEY_OFFSET   Next key position, from the moved cursor
20          END          The parse ends after this state's extractions
31:21                    Reserved, ignored
55:32       EXTRACT0     Extraction 0, format below
79:56       EXTRACT1     Extraction 1
103:80      EXTRACT2     Extraction 2
127:104     EXTRACT3     Extraction 3
=========== ============ =========================================================

Each extraction field has:

====== ======== ============================================================
Bits   Field    Meaning
====== ======== ============================================================
5:0    OFFSET   First header byte, from the cursor
10:8   SIZE     Bytes moved, less one (1 to 8 bytes)
15:12  WORD     PHV word (0 to 15)
18:16  BYTE     Lowest byte of the field in the word
23     VALID    The extraction is done
====== ======== ============================================================

Other bits are reserved and ignored.

An extraction moves header bytes ``c+OFFSET`` to ``c+OFFSET+SIZE`` (``c`` is the
cursor) into PHV word WORD, with the first header byte as the most significant
byte of the field. Header byte ``c+OFFSET+k`` goes to byte ``BYTE+SIZE-k`` of
the word. Positions above byte 7 are not written, so a field that does not fit
loses its first bytes. PHV word ``w`` belongs to bank ``w mod 4``.

After the state, the cursor moves to ``c+SHIFT`` and the next key position is
``p = c+SHIFT+KEY_OFFSET``.

Reach rule and errors
~~~~~~~~~~~~~~~~~~~~~

A context's window holds at least REACH bytes from its cursor. The tables must
keep every key and extraction within the reach of the state that uses it:

* ``OFFSET + SIZE + 1 <= REACH`` for each valid extraction, and
* ``SHIFT + KEY_OFFSET + 4 <= REACH`` for a state that does not end.

The engine checks each state in this order and ends the parse at the first
error it finds. A state that ends in an error performs none of its
extractions. The extractions of earlier states stay in the PHV.

=== ================ =====================================================================
#   Code             Cause
=== ================ =====================================================================
1   NO_MATCH         No rule matches the key
5   BANK_CONFLICT    Two valid extractions of the action name words in one bank
3   PAST_HEADER      An extraction, or the next key of a state without END, reaches past byte 255
4   OUTSIDE_WINDOW   An extraction, or the next key of a state without END, breaks the reach rule
=== ================ =====================================================================

Otherwise the extractions are performed. If END is set the parse ends with
code NONE (0). If this was the sixteenth state the parse ends with code
STATE_LIMIT (2). Otherwise the next state begins.

The final state in ``phv_status[7:0]`` is the state field of the last key that
was looked up, whatever the code. The code is in ``phv_status[11:8]``. Codes
6 to 15 are not used.

PHV contents
~~~~~~~~~~~~

A PHV has sixteen 64-bit words. A word that no extraction of the packet wrote
reads as zero. The first extraction to a word in a packet writes the whole
word (its other bytes become zero), and later extractions to that word change
only their own bytes. Where two states write one byte, the later state wins.

PHV output
----------

PHVs leave in the order in which their headers opened at the header input,
errors included. ``phv_valid`` stays high and ``phv_data`` and ``phv_status``
hold until the transfer. At one packet every 1.75 cycles the output takes a
PHV in every cycle that ``phv_ready`` allows.

Throughput
----------

Each engine finishes one parse state per cycle. A context that ends a packet
starts the next queued one in the following cycle, so a seven-state header
holds a context for 35 cycles and four engines deliver one packet every 1.75
cycles (606.0 Mpps at 0.943 ns, and 605.7 Mpps at exactly 1.06 GHz). A
single lost cycle per packet would bring it below the specification's 605.7.
This holds with ``phv_ready`` high, a new
header offered in every cycle that ``hdr_ready`` allows, and no table command.

AXI4-Lite slave
---------------

The slave has one write and one read in progress at most. The write address
and write data may come in either order or together, and the response follows
both. A read and a write run independently. Unused address bits above bit 7
must be zero, or the access is unmapped.

Registers
~~~~~~~~~

========= ============ ====== ==========================================================
Address   Name         Access Contents
========= ============ ====== ==========================================================
0x00      ID           RO     0x50525301
0x04      STATUS       RO     Bit 0 TBL_BUSY, bit 1 TBL_ABORTED, bits 7:4 ENGINE_BUSY, bits 14:8 OUTSTANDING; other bits read zero
0x10      TBL_DATA0    RW     Table word bits 31:0
0x14      TBL_DATA1    RW     Table word bits 63:32
0x18      TBL_DATA2    RW     Table word bits 95:64
0x1C      TBL_DATA3    RW     Table word bits 127:96
0x20      TBL_CMD      RW     Bits 7:0 ADDR, bits 10:8 SELECT; a write starts a command
0x30      HEADERS      RO     Headers opened at the input
0x34      PHVS         RO     PHVs transferred at the output
0x38      ERRORS       RO     PHVs transferred with a code other than NONE
0x3C      DROPPED      RO     Header beats dropped by the framing rules
========= ============ ====== ==========================================================

Reset values are zero. The four counters count in ``clk``, wrap at 2^32, are
cleared by a core reset and read as their value at the read. Each counts its
event one ``clk`` cycle after the event. ENGINE_BUSY bit
``e`` is the busy output of engine ``e`` (0 sw, 1 nw, 2 se, 3 ne). OUTSTANDING
counts headers opened and not yet delivered as PHVs.

Responses: a read or write of an address that the table does not list,
unaligned ones included, answers SLVERR (read data 0) and changes nothing.
TBL_CMD reads back bits 10:0 as last written, and bits 31:11 read zero. A write
to an RO register answers SLVERR and changes nothing, whatever its strobes.
Writes honour the byte strobes on TBL_DATA; a write to TBL_CMD takes
the whole word whatever its strobes. While TBL_BUSY is 1, a write to any
TBL_DATA register or to TBL_CMD answers SLVERR and changes nothing.

Table commands
~~~~~~~~~~~~~~

A write to TBL_CMD sets TBL_BUSY and clears TBL_ABORTED. A command accepted
while the core is in reset ends at once, with TBL_ABORTED set and no table
written. While the PHV output is not held, a command completes within
1,000 ``clk`` cycles. The command is
applied in all four engines with the word in TBL_DATA3 to TBL_DATA0. TBL_BUSY
clears when every engine has taken it.

====== ================================================================================
SELECT Command
====== ================================================================================
0..4   Write row ADDR of slice table SELECT
5      Write row ADDR[6:0] of the action table (all 128 bits)
6      Fill: write the word to every row of slice table ADDR[2:0] (0 to 4; 5 to 7 do nothing)
7      No table is written
====== ================================================================================

The tables are not reset and hold unknown values after power-up. Software
fills each slice table before it writes single rows, and writes every action
row that a rule can select.

A row write reaches the engine's tables between parse states. A state that
looks up the row while the command is busy sees either the old or the new
row (the order is free). Every state whose key is formed after TBL_BUSY reads
0 sees the new row. A fill waits until every context of the engine has ended,
then writes the 256 rows while no packet starts, so no state sees a partly
filled table. The engine takes a fill with its last row, so a core reset before
then ends the fill with TBL_ABORTED set and the table partly written.

Engine ports
------------

The engine's ports face the spine. Except for ``phv_ready``, each is registered
inside the engine next to its pin.

================== ===== ================================================================
Port               Dir   Meaning
================== ===== ================================================================
clk, rst_n         in    Core clock and reset (rst_n synchronous, active low)
hdr_valid          in    A header beat is offered
hdr_ready          out   Registered; the engine takes an offered beat in this cycle
hdr_data, hdr_sop,  in    Beat, framed as at the cluster input (always well framed here)
hdr_eop, hdr_empty
hdr_seq[5:0]       in    Sequence number, read with the first beat
phv_valid          out   Registered; a PHV is offered
phv_ready          in    From a cluster register; the receiver takes the offered PHV
phv_data[1023:0]   out   Registered PHV
phv_seq[5:0]       out   Registered sequence number of the PHV
phv_status[11:0]   out   Registered final state and code
tbl_valid          in    A table command is offered
tbl_ready          out   Registered; the engine takes an offered command in this cycle
tbl_select[2:0]    in    SELECT of the command
tbl_addr[7:0]      in    ADDR of the command
tbl_data[127:0]    in    Table word
busy               out   Registered; the engine holds a packet, a queued header, a table command or a PHV
scan_en            in    Scan shift enable
scan_in[7:0]       in    Scan chain inputs
scan_out[7:0]      out   Scan chain outputs
================== ===== ================================================================

Every key formed after the edge at which the engine takes a command sees it.

The engine holds up to SLOTS packets. A slot is taken by a header's first beat
and freed by the PHV's transfer. The cluster counts each engine's free slots
and offers a first beat only to an engine with a free slot. It offers the
beats of one header to one engine without interleaving another header on
that engine.

When ``phv_valid`` and ``phv_ready`` are high at an edge, the PHV is taken
and ``phv_valid`` falls. A PHV that waits behind it is offered four edges
later, after its four quarters are loaded. ``phv_ready`` reaches only the
engine's return sequence registers and its slot free flags, never a macro pin
or a clock gate enable.

The engine gates almost its whole clock at the root when it is idle. Only the
``hdr_valid``, ``tbl_valid`` and ``rst_n`` port registers and the gate's enable
logic run on the free clock. The engine lowers ``hdr_ready`` and ``tbl_ready``
one cycle before the gate closes. When ``hdr_valid`` or ``tbl_valid`` is high
at an idle engine, the matching ready is high within four cycles, or for a fill
within 260 cycles, with its last row.

Dispatch
~~~~~~~~

The cluster gives each opened header to the next engine, in the order sw, nw,
se, ne and round, that has a free slot, starting after the engine that took
the previous header. After a core reset the first header goes to sw. Which engine parses a packet is not visible at the
ports: every engine holds the same tables.

Where requests meet
-------------------

============================================== =========================================================
Case                                           Outcome
============================================== =========================================================
Table row write and a lookup of that row       Old or new row while TBL_BUSY is 1 (free); new row after
Fill and parsing                               The fill waits for the engine's contexts to end
Two extractions of one action in one bank      BANK_CONFLICT, no extraction of that state is done
Two states of one packet write one PHV byte    The later state wins
PHVs from several engines in one cycle         The reorder buffer takes them in turn (order free); the output is in arrival order
Header refill and header write in an engine    The refill goes first; the beat waits in the engine's input buffer
AXI write and read in one cycle                Independent; a read of TBL_DATA in the cycle of its write returns old or new (free)
Command write while TBL_BUSY is 1              SLVERR, no effect
Core reset during a table command              The command ends in the engines that had not taken it; TBL_BUSY clears and TBL_ABORTED sets
AXI reset during a table command               A table command already copied into ``clk`` finishes in all four engines, and one not yet copied is dropped. TBL_BUSY and TBL_ABORTED read 0 either way, so software writes the command again.
============================================== =========================================================

Resets
------

Both resets are synchronous to their own clocks at the pins. Each is
registered at the pin and reaches its logic through a pipelined tree. The
core reset reaches every ``clk`` register of the spine and of the engines on
the same edge: the fourth ``clk`` edge after the one that samples ``rst_n``
low sets their reset state. The AXI slave's valid and ready outputs take
``aresetn`` at the first ``aclk`` edge that samples it low.

================= ==========================================================================================
Reset             Effect
================= ==========================================================================================
rst_n alone       Clears the input FIFO, dispatch, every engine's contexts, queued headers and PHVs, the
                  reorder buffer, the output stage, the counters and the sequence numbers. Packets in
                  flight are lost. The tables keep their contents. A table command that was not taken by
                  every engine ends, with TBL_ABORTED set. While the core is in reset the slave holds
                  ``s_axi_awready`` and ``s_axi_arready`` low after every ``aclk`` edge from the fourth
                  ``clk`` edge after the one that samples ``rst_n`` low through the third after the first
                  that samples it high, and finishes any access already taken.
aresetn alone     Clears the slave, the TBL registers, TBL_ABORTED and the toggle handshake at both ends.
                  A table command already copied into ``clk`` finishes in all four engines, and one not
                  yet copied is dropped. TBL_BUSY and TBL_ABORTED read 0 either way, so software writes
                  the command again. Parsing goes on.
Both              Both effects. A table command in flight may then have reached only some engines, and
                  TBL_ABORTED reads 0, so software writes it again.
================= ==========================================================================================

Minimum lengths: ``rst_n`` low for 4 ``clk`` cycles, and ``aresetn`` low for 2
``aclk`` cycles. A shorter pulse is outside this specification.

At the pins, ``hdr_ready`` and ``phv_valid`` are low from the fifth rising
``clk`` edge at which ``rst_n`` has been low, counted from the first, until
after ``rst_n`` rises. A PHV may still transfer in the four cycles before.
After ``rst_n`` rises, ``hdr_ready`` is high within 16 cycles, and the first
header offered is the first of the new sequence. ``s_axi_bvalid``,
``s_axi_rvalid``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
are low after the first ``aclk`` edge that samples ``aresetn`` low. An
access offered in the first ``aclk`` cycle after a reset ends is answered
correctly, though its ready may wait.

Scan
----

In the ``shift`` mode each chain shifts one bit a cycle from ``scan_in`` to
``scan_out``. The engine has 8 chains on ``clk``. The cluster has 7 chains of
its own on ``clk`` (scan bits 38 to 32) and one on ``aclk`` (bit 39), and each
chain holds fewer than 1,500 flops. Until scan insertion the RTL ties the
scan outputs low.
