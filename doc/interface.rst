..
   ===========================================================================
   interface.rst
   Murre-KPC ports, registers, instruction word and ring format
   ===========================================================================

==========================
Murre-KPC Interface
==========================

Murre-KPC is an eight-tile kernel-processor cluster. Its top level
``murre_cluster`` holds the shared spine ``murre_spine`` and eight copies of
the tile ``murre_tile``. This document gives what can be seen at the ports of
both levels and at their registers, to the level of detail needed to verify
the design. Sizes, floorplan and clocking are given in the Murre-KPC Plan.

Tiles are numbered 0 to 7. Tile ``k`` stands in row ``k / 2`` (row 0 at the
south edge) and column ``k % 2`` (column 0 west of the spine, placed MY,
column 1 east of it, placed R0).

Cycles are ``clk`` cycles unless a section says otherwise. A signal is 1 in
a cycle when it holds 1 from one rising edge to the next, a register output
changes only just after a rising edge, and a transfer (valid and ready both
1 in a cycle) completes at the edge that ends that cycle. Bits of a register
that its table does not name read as 0 and are ignored on a write.

1. Cluster ports
================

1.1 Clocks, resets and static inputs
------------------------------------

The clock and reset ports are listed below. All resets are active low and
asynchronous at the port. Each is synchronized inside the spine.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
clk            1     in        Core clock, 983.04 MHz (period 1017.25 ps)
ring_clk       1     in        Register ring clock, 100 MHz, asynchronous to ``clk``
rst_n          1     in        Core reset: tiles, stream paths, register master, tile side
                               of the code fetch, ``clk`` side of the ring crossing
m_axi_aresetn  1     in        AXI interface reset, shared with the NoC router's port: AR
                               and R logic, bursts outstanding, RDROP
ring_rst_n     1     in        Ring reset, ``ring_clk`` domain: ring node and ring side of
                               the crossing
ring_node_id   4     in        Ring address of this cluster, static
============== ===== ========= ==========================================================

1.2 AXI4 read master (code)
---------------------------

The code port is an AXI4 read master on ``clk``. Only the AR and R channels
exist. Every burst is INCR with 16-byte beats (``arsize`` = 4) and never
crosses a 4 KB boundary. Every output of the port is a register output or a
constant. The slave returns ``arlen`` + 1 beats for each AR, in order within
one ID, with ``m_axi_rlast`` on the last. The cluster ends a burst at the beat
with ``m_axi_rlast`` = 1 and does not count beats. Section 9 gives the order
of ARs and the routing of beats.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
m_axi_arvalid  1     out       Address valid; once 1, held with the other AR outputs
                               until ``m_axi_arready``, except at an AXI reset (2.1)
m_axi_arready  1     in        Address ready
m_axi_araddr   32    out       Byte address, bits 3:0 always 0
m_axi_arlen    8     out       Beats less one, 0 to 31
m_axi_arsize   3     out       Always 3'b100
m_axi_arburst  2     out       Always 2'b01 (INCR)
m_axi_arid     3     out       Requesting tile
m_axi_rvalid   1     in        Read data valid
m_axi_rready   1     out       Read data ready, 1 except while the AXI reset is in effect
m_axi_rdata    128   in        One IRF word
m_axi_rresp    2     in        2'b10 and 2'b11 mark the beat in error; bit 0 is ignored
m_axi_rlast    1     in        Last beat of a burst
m_axi_rid      3     in        Tile that the beat belongs to
============== ===== ========= ==========================================================

1.3 Sample streams
------------------

Both streams are AXI4-Stream on ``clk``, one 64-bit word per cycle.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
s_axis_tvalid  1     in        Input word valid
s_axis_tready  1     out       Input ready, a register output
s_axis_tdata   64    in        Input word
s_axis_tdest   3     in        Tile that receives the word
m_axis_tvalid  1     out       Output word valid, a register output
m_axis_tready  1     in        Output ready
m_axis_tdata   64    out       Output word, a register output
m_axis_tdest   3     out       Tile that sent the word, a register output
============== ===== ========= ==========================================================

1.4 Register ring
-----------------

The ring is a chain of 64-bit slots on ``ring_clk``. A slot holds a word when
``valid`` is 1 and is empty otherwise.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
ring_in_valid  1     in        Incoming slot holds a word
ring_in_data   64    in        Incoming word
ring_out_valid 1     out       Outgoing slot holds a word, a register output
ring_out_data  64    out       Outgoing word, a register output
============== ===== ========= ==========================================================

1.5 Test
--------

Scan chains never mix clock domains. Chains 0 to 31 belong to the tiles
(tile ``k`` holds chains ``4k`` to ``4k+3``), chains 32 to 34 to the spine's
``clk`` logic and chain 35 to the spine's ``ring_clk`` logic.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
scan_en        1     in        Shift enable, 0 in functional mode
test_mode      1     in        Opens every clock gate, 0 in functional mode
scan_in        36    in        Chain inputs, bits 0 to 31 taken only while scan_en is 1
scan_out       36    out       Chain outputs, 0 while scan_en is 0 (0 at all times in the
                               RTL, whose chains are stitched only after placement)
============== ===== ========= ==========================================================

2. Resets
=========

2.1 Timing
----------

Each reset passes a two-stage synchronizer and one fan-out register. Edges are
counted from the first rising edge of the reset's clock that samples the new
level at the synchronizer's input (edge 1). A flip-flop with a synchronous
reset takes its reset value at edge 4 in the spine and at edge 6 in a tile
(the tile's reset passes one register in the row stage and one inside the
tile). Release is counted in the same way. The table below gives the effect
at each port.

================ ========================== =================================================
Reset            Minimum assertion          Effect at the ports
================ ========================== =================================================
rst_n            8 ``clk`` cycles           From edge 4: ``s_axis_tready`` = 0,
                                            ``m_axis_tvalid`` = 0, and ring requests get
                                            error responses (3.2). From edge 6 every tile
                                            is in reset. The AXI port and the ring go on
                                            (2.2).
                                            After release: ``s_axis_tready`` rises at edge 5
                                            at the earliest, the tiles leave reset at edge 6,
                                            and ring requests are performed once the ready
                                            flag has crossed (3.2).
m_axi_aresetn    8 ``clk`` cycles           From edge 4: ``m_axi_arvalid`` = 0 and
                                            ``m_axi_rready`` = 0. The streams, the ring and
                                            the tiles go on (2.3). After release:
                                            ``m_axi_rready`` = 1 from edge 4, and block
                                            requests are granted from edge 5.
ring_rst_n       8 ``ring_clk`` cycles      From edge 4 of ``ring_clk``: ``ring_out_valid`` = 0
                                            and ``ring_in`` is ignored. The ``clk`` side goes
                                            on (2.4). After release: the word at ``ring_in``
                                            at edge 4 is the first that the node forwards or
                                            takes.
================ ========================== =================================================

At power-up every reset is asserted, and ``rst_n`` is released only after
``ring_rst_n`` has taken effect (edge 4 of ``ring_clk``), so that the
crossing between the two domains starts from a known state. After power-up
each reset can be asserted and released alone, in any order.

A transfer that completes at a port at edge 3 or earlier is handled
normally. A transfer that completes at edge 4 itself, with a valid or ready
that the port still showed from before the reset, has left the cluster if it
is an output (an ``m_axis`` word, a ring word) and is discarded if it is an
input (an ``s_axis`` word, an R beat at an AXI reset, a ring word). An AR
whose handshake completes at edge 4 is forgotten, and beats that come back
for it are dropped (section 9). After edge 4 no port offers or accepts a
transfer while the logic behind it is in reset. Clocks run during reset, and
every clock gate is open while its domain is in reset.

2.2 rst_n alone
---------------

While ``rst_n`` is in effect, every tile is held in reset, the sample buffers
and the foot's landing queue are emptied and the register master performs no
access: the ring node answers every request for the cluster with an error
(section 3.2). The last output word is one whose transfer completes at edge 4
at the latest. Input words that no kernel has removed and output words not
yet sent are discarded. A tile goes on executing up to edge 6. What it sends at
edges 4 and 5 (output words, register responses, block requests) is
discarded, and its results in flight when its own reset takes effect are
never written.

``rst_n`` resets every register of the tiles and of the spine's ``clk``
logic except those of the AXI side of ``code_fetch`` (``RDROP``, the bursts
outstanding, the AR register). The tile state without a reset value keeps
what it held: the ORF and XR entries, the data memory and the IRF words
(their valid bits are cleared). The XRF entries and the output staging word
hold no defined value after ``rst_n``.

A ring request that the ``clk`` side has taken when ``rst_n`` takes effect
gets an error response unless its response had already crossed back (section
3.2). If it was a write, it may still have taken effect: on a register that
``rst_n`` resets this cannot be seen, but a write of ``DMEM_DATA`` or of an
ORF entry may have changed that word.

The AXI side of ``code_fetch`` keeps running on ``m_axi_aresetn``. An AR whose
``m_axi_arvalid`` is 1 stays valid until ``m_axi_arready``. R beats go on
being accepted. Those of the bursts requested before the reset, a beat that
completes at edge 4 included, are dropped and counted in ``RDROP`` (section
9), and ``FETCH_STAT`` bits 15:8 show the bursts still outstanding. A block
request that has not been presented as an AR when ``rst_n`` takes effect,
including the second burst of a split block, is discarded with the tile's
state. After release, a tile's block request is granted only once every
burst of its ID has ended.

2.3 m_axi_aresetn alone
-----------------------

From edge 4 of ``m_axi_aresetn``, ``m_axi_arvalid`` and ``m_axi_rready`` are
0 and every burst outstanding is forgotten: an AR waiting for
``m_axi_arready`` is withdrawn and no further beat is taken. Every block that
a tile has requested and that has not ended (whether its AR was issued or
not, and whatever part of it has arrived) is ended with an error: in the
cycle after edge 4, ``code_fetch`` sends each such tile one beat with
``code_fill_err`` and ``code_fill_last`` at 1. A request whose handshake on the
tile's code port completed at edge 4 or earlier counts as made before the
AXI reset and is ended in the same way when it reaches ``code_fetch``. The
tile marks that half in error and closes the block (section 6.9), and can
start a new block at once.

Block requests not yet taken, and those that tiles make while the AXI reset
is in effect, are held: ``code_req_valid`` and STATUS.block_open stay 1, no AR
is issued, and they are granted after release (section 2.1). While the AXI
reset is in effect ``FETCH_STAT`` reads bit 16 = 1 and bits 15:0 = 0 (a held
request does not count as an open block) and ``RDROP`` reads 0. The tiles,
the streams and the ring go on working.

2.4 ring_rst_n alone
--------------------

From edge 4 of ``ring_rst_n`` to edge 4 of its release, ``ring_out_valid`` is 0
and every word at ``ring_in`` is lost: the node neither forwards nor takes
it. A request that the node had taken gets no response. If the ``clk`` side
had already taken it, the access is performed once and its response is
discarded; otherwise it is never performed. A response waiting in the node
for an empty slot is discarded. The ``clk`` side, the tiles and the streams
go on working. After release the node works as in section 3.2, and it
answers with an error while the ``clk`` side finishes an access taken before
the reset.

3. Register ring
================

3.1 Word format
---------------

Requests and responses share one 64-bit format.

======= ============ =====================================================================
Bits    Field        Meaning
======= ============ =====================================================================
63      response     0 request, 1 response
62      write        1 write, 0 read; copied into the response
61      error        Response only: the access had no effect (3.2); ignored in a request
60:56   reserved     0 in a response; ignored in a request
55:52   node         Cluster addressed by a request, or answering in a response
51:48   reserved     0 in a response; ignored in a request
47:40   target       0 to 7: tile; 8: spine; any other value gives an error response;
                     copied into the response
39:32   address      Register word address inside the target; copied into the response
31:0    data         Request: write data. Response: the write data of a write (with or
                     without error), the read data of a read, 0 for a read with an error
======= ============ =====================================================================

3.2 Node behaviour
------------------

The node acts on each word at the ``ring_clk`` edge at which it arrives at
``ring_in``. A word that it sends leaves at ``ring_out`` one ``ring_clk``
cycle later. A request "for this node" is a word with ``response`` = 0 and
``node`` equal to ``ring_node_id``. Every other word (a response of any node,
this one included, or a request for another node) is a foreign word.

===================== ==========================================================================
Incoming word         Outcome
===================== ==========================================================================
Foreign word          Forwarded unchanged one cycle later
Request, node idle    With the ready flag at 1: taken off the ring (the slot leaves empty) and
                      performed through the crossing into ``clk``. The response is sent in the
                      first cycle after the access has completed whose incoming slot is empty.
                      The time to the response is not fixed.
Request, node busy    Answered in its own slot one cycle later: ``error`` = 1, ``write``,
                      ``target`` and ``address`` copied, ``data`` as in 3.1. Nothing is performed.
Request, flag at 0    The same as for a busy node
Any, in ring reset    Lost (section 2.4)
===================== ==========================================================================

The node serves one request at a time. It is busy from the cycle in which it
takes a request until the response has left and the crossing is idle again,
which is at most 6 ``ring_clk`` cycles after the response has left. A ring
master therefore leaves at least 6 ``ring_clk`` cycles between the cycle in
which a response leaves ``ring_out`` and the cycle in which the next request
for the same node arrives at ``ring_in``. An earlier request may be answered
with an error, and then has no effect.

The ``clk`` side lowers a ready flag at edge 4 of ``rst_n``. It raises the
flag again once ``rst_n`` has been released, the ring side has seen the flag
low, and the crossing's request line is low. A request that arrives no
earlier than the fourth ``ring_clk`` edge after edge 4 of the release and
the eighth ``ring_clk`` edge after edge 4 of the assertion is performed; one
that arrives earlier may be refused. A request that the node took before it
saw the flag low is never performed after the reset. If the flag falls while a request that the node has taken is
pending, the node withdraws it and answers with an error in the first empty
slot, unless the access's response has already crossed, which is then sent.
An error response means that the access had no effect, except for a write
that ``rst_n`` overtook (section 2.2). Outside a ring reset, every request
gets exactly one response.

4. Spine registers
==================

The spine's registers are reached with target 8. Every register is 32 bits.
Unmapped addresses (0x06 to 0x13 and 0x15 to 0xFF), for a read or a
write, and writes to read-only registers give an error response and have no
effect. No read has a side effect. The Reset column gives the value and the reset that sets it.

======= =========== ==== ===================== ===================================================
Address Name        Type Reset                 Description
======= =========== ==== ===================== ===================================================
0x00    CLUSTER_ID  RO   0x4D4B5043 (constant) Cluster identifier
0x01    SCRATCH     RW   0, ``rst_n``          Bits 31:0, no function
0x02    RDROP       RO   0, ``m_axi_aresetn``  Bits 15:0: R beats dropped (section 9) since the
                                               AXI reset, saturating at 0xFFFF. ``rst_n`` does
                                               not clear it.
0x03    FETCH_STAT  RO   0, both resets        Bits 7:0, cleared by either reset: bit ``k`` is 1
                                               from the cycle in which ``code_fetch`` has taken
                                               tile ``k``'s block request until the block has
                                               ended. Bits 15:8, cleared by the AXI reset only:
                                               bit ``8+k`` is 1 while a burst of ID ``k`` is
                                               outstanding (section 9). Bit 16: the AXI reset
                                               is in effect.
0x04    IN_WORDS    RO   0, ``rst_n``          Words accepted at ``s_axis`` since ``rst_n``,
                                               wrapping; a word counts from the second cycle
                                               after it was accepted
0x05    OUT_WORDS   RO   0, ``rst_n``          Words sent at ``m_axis`` since ``rst_n``,
                                               wrapping; a word counts from the second cycle
                                               after it was sent
0x14    REVISION    RO   0 (metal)             Bits 3:0: the spine's metal revision, 0 at
                                               release 1.2. Bits 31:4 read 0. Each bit is
                                               set in metal alone (section 4.1).
======= =========== ==== ===================== ===================================================

4.1 Metal revision
------------------

REVISION reads the metal revision of its level, the spine's at target 8 and
the tile's at each tile target. Each bit comes from a pair of tie cells, one
high and one low, placed side by side, and the bit's net is wired to one of
them. A new revision changes only those wires, so the base layers of both
levels stay as released. Release 1.2 reads 0 at both levels. A revision is
counted in each level on its own, and the register is the only place where
the value is seen.

5. Tile ports
=============

Every tile port is synchronous to ``clk``. Outputs marked as register outputs
come straight from a flip-flop.

5.1 Clock, reset and test
-------------------------

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
clk            1     in        Core clock
rst_n          1     in        Synchronous reset from the row stage, active low. The
                               tile registers it once, so its flops take their reset
                               value at the second edge at which it samples 0
scan_en        1     in        Shift enable
test_mode      1     in        Opens every clock gate
scan_in        4     in        Chain inputs
scan_out       4     out       Chain outputs (tied to 0 until chains are stitched)
============== ===== ========= ==========================================================

5.2 Code port
-------------

A block request is a valid/ready handshake. ``code_req_valid`` rises at the
edge that starts a block (section 6.9) and stays 1, with ``code_req_addr`` and
``code_req_len`` unchanged, until a cycle in which ``code_req_ready`` is 1, or
until a beat with ``code_fill_last`` ends the block first (section 2.3). Fill
beats arrive in order, one per cycle at most, and are always taken. A beat
that arrives while no block is open is ignored. ``code_fill_data``,
``code_fill_last`` and ``code_fill_err`` are shared by the two tiles of a row
and count only with the tile's own ``code_fill_valid``.

================= ===== ========= =======================================================
Port              Width Direction Description
================= ===== ========= =======================================================
code_req_valid    1     out       Block request valid, a register output
code_req_ready    1     in        Request taken in a cycle in which both are 1
code_req_addr     28    out       Byte address bits 31:4 of the first word, a
                                  register output
code_req_len      5     out       Words less one, 0 to 31, a register output
code_fill_valid   1     in        Fill beat for this tile
code_fill_data    128   in        IRF word
code_fill_last    1     in        Last beat of the block
code_fill_err     1     in        Beat in error: its word is not written and the
                                  half is marked in error
================= ===== ========= =======================================================

5.3 Sample ports
----------------

The tile holds a two-entry input queue and a two-entry output queue. The
spine sends an input word only while it holds a credit for the tile's input
queue (two after reset, one returned for each ``samp_in_credit`` pulse). The
tile sends an output word only while it holds a credit for the spine's
output buffer (``SAMPLE_OUT_DEPTH`` = 4 after reset, one returned for each
``samp_out_credit`` pulse).

================= ===== ========= =======================================================
Port              Width Direction Description
================= ===== ========= =======================================================
samp_in_valid     1     in        Input word, one cycle a word, queued at once
samp_in_data      64    in        Input word data
samp_in_credit    1     out       One input queue entry freed, a register output
samp_out_valid    1     out       Output word, one cycle a word, a register output
samp_out_data     64    out       Output word data, a register output
samp_out_credit   1     in        One spine buffer entry freed
================= ===== ========= =======================================================

5.4 Register port
-----------------

The spine sends one request at a time and waits for its response.
``reg_req_valid`` is 1 for one cycle, and ``reg_req_write``, ``reg_req_addr``
and ``reg_req_wdata``, which the two tiles of a row share, hold the request
in the cycle in which ``reg_req_valid`` is 1 and are ignored in other cycles.
The tile takes a request in any cycle, halted or running, and performs the
access in the second cycle after the request cycle (the access cycle of
section 7.2). ``reg_rsp_valid`` is 1 for one cycle, in the third cycle after
the request cycle, or the fourth for a read of ``DMEM_DATA`` without error.

================= ===== ========= =======================================================
Port              Width Direction Description
================= ===== ========= =======================================================
reg_req_valid     1     in        Request, one cycle
reg_req_write     1     in        1 write, 0 read
reg_req_addr      8     in        Register word address
reg_req_wdata     32    in        Write data
reg_rsp_valid     1     out       Response, one cycle, a register output
reg_rsp_rdata     32    out       Read data, 0 for a write or an error, a register
                                  output
reg_rsp_err       1     out       The access had no effect, a register output
================= ===== ========= =======================================================

5.5 Neighbour links
-------------------

Each link carries 32-bit words with valid and ready. A word moves in a cycle
in which both are 1. The sender's valid and data and the receiver's ready are
register outputs. Each input has a two-entry skid buffer, and its ready is 1
in a cycle only if the buffer has room for a word at the edge that ends it.
Each output has a two-entry queue whose head drives its valid and data.
While the tile is in reset both input readies and both output valids are 0.
The north output of tile ``k`` feeds the south input of tile ``k+2``. At the
column ends the cluster ties the input's valid and the output's ready to 0,
so a word sent past a column end stays in the output queue.

================= ===== ========= =======================================================
Port              Width Direction Description
================= ===== ========= =======================================================
north_in_valid    1     in        Word from the north neighbour
north_in_data     32    in        Word data
north_in_ready    1     out       Room for a word, a register output
north_out_valid   1     out       Word to the north neighbour, a register output
north_out_data    32    out       Word data, a register output
north_out_ready   1     in        Neighbour has room
south_in_valid    1     in        Word from the south neighbour
south_in_data     32    in        Word data
south_in_ready    1     out       Room for a word, a register output
south_out_valid   1     out       Word to the south neighbour, a register output
south_out_data    32    out       Word data, a register output
south_out_ready   1     in        Neighbour has room
================= ===== ========= =======================================================

6. Tile programming model
=========================

6.1 State
---------

The state that a kernel sees is listed below. Slot ``s`` is 0 or 1. Each ALU
slot is paired with the load/store slot, the XRF, the index registers and the
address registers of the same number. ``XRF_DEPTH`` is 32 in this cluster
(the tile's parameter, which the testbench's model follows).

================ ============================ ================================================
State            Size                         Use
================ ============================ ================================================
ORF A, ORF B     4 x 32 bits each, per slot   Operands of ALU ``s``, inputs A and B
FWD              32 bits per slot             Last result of ALU ``s`` (not of a multiply)
XRF              ``XRF_DEPTH`` x 32 per slot  Indexed register file, 1R1W
XR               32 bits per slot             Value read from XRF ``s`` by the last word
                                              with ``xre`` = 1 in ALU slot ``s``
XI0, XI1         5 bits each, per slot        XRF index registers
AR0 to AR3       10 bits each field, per slot Address registers (CUR, STRIDE, START, LIMIT)
LC0, LC1         16 bits each                 Loop counters
DMEM             1024 x 32 bits               Four banks, bank = word address bits 1:0
IRF              64 x 128 bits                Two halves of 32 words, one valid bit a word
Input queue      2 x 64 bits                  Sample words from the spine, read by LDS
Output queue     2 x 64 bits, and a 64-bit    Words pushed by STS, sent to the spine
                 staging word
Link queues      2 x 32 bits, each input and  North and south neighbour links (section 5.5)
                 each output
================ ============================ ================================================

Reset values are given in section 7, and a reset empties every queue. The
ORF and XR entries, the DMEM and the IRF words have no reset value and keep
their contents through a reset. The XRF entries and the staging word have no
defined value after a reset.

The IRF, ORF, XRF and register hierarchy and the indexed and post-increment
addressing follow the ELM design of "Efficient Embedded Computing" (Dally et
al., IEEE Computer, July 2008), sections on instruction supply and on data
supply.

6.2 Instruction word
--------------------

An IRF word is 128 bits. The word at the IRF's output drives every slot in
the cycle in which it executes.

========= ======= ========================================
Bits      Field   Contents
========= ======= ========================================
127:112   SEQ     Sequencer field
111:76    ALU1    ALU slot 1
75:40     ALU0    ALU slot 0
39:20     LS1     Load/store slot 1
19:0      LS0     Load/store slot 0
========= ======= ========================================

The ALU slot fields are as follows (bit numbers within the 36-bit field).

====== ======= ===================================================================
Bits   Field   Contents
====== ======= ===================================================================
35:32  op      Operation, table 6.3
31:29  srca    Input A: 0-3 ORF A entry, 4 FWD0, 5 FWD1, 6 XR of this slot, 7 imm
28:26  srcb    Input B: 0-3 ORF B entry, 4 FWD0, 5 FWD1, 6 XR of this slot, 7 imm
25:22  dst     Destination code, table 6.4
21:14  imm     Immediate, sign-extended to 32 bits
13:8   xra     XRF read address, table 6.5
7:2    xwa     XRF write address for ``dst`` = 9, table 6.5
1      xre     1: read XRF at ``xra`` into XR, also with ``op`` = NOP
0      -       Reserved, written 0, ignored
====== ======= ===================================================================

The load/store slot fields are as follows (bit numbers within the 20-bit field).

====== ======= ===================================================================
Bits   Field   Contents
====== ======= ===================================================================
19:17  op      0 NOP, 1 LD, 2 ST, 3 LDS, 4 STS, 5 LDL, 6 STL, 7 reserved
16:15  ar      LD, ST: address register. LDS: bit 15 pops the input word.
               STS: bit 15 pushes the output word. LDL, STL: bit 15 is 0 north, 1 south
14     inc     LD, ST: post-increment the address register
13:10  dst     Load destination, codes 0 to 9 of table 6.4
9:5    xwa     XRF address for ``dst`` = 9, direct
4:3    sdata   Store data: 0 XRF of this slot at the ALU slot's ``xra``, 1 FWD of this
               slot, 2 FWD of the other slot, 3 XR of this slot
2:0    -       Reserved, written 0, ignored
====== ======= ===================================================================

The sequencer field is as follows.

====== ======= ===================================================================
Bits   Field   Contents
====== ======= ===================================================================
15:12  op      Sequencer operation, table 6.6
11:6   target  IRF address
5:0    aux     PREFETCH: bits 1:0 descriptor. SETLC: count bits 5:0
====== ======= ===================================================================

6.3 ALU operations
------------------

Shifts take the amount from B bits 4:0. The 16-bit operations work on two
independent lanes. PASS reads no input B. Every operation but NOP, MUL and
MULU writes its result into ``dst`` (none for code 0) and into FWD. A
multiply takes A and B bits 15:0 and writes its 32-bit product into ``dst``
only, at the time that section 6.8 gives; with ``dst`` = 0 it has no effect.

==== ======= =============================================
op   Name    Result
==== ======= =============================================
0    NOP     None, ``dst`` is ignored
1    ADD     A + B
2    SUB     A - B
3    ADD16   Lane-wise A + B, 16-bit lanes
4    SUB16   Lane-wise A - B, 16-bit lanes
5    AND     A and B
6    OR      A or B
7    XOR     A xor B
8    SLL     A shifted left
9    SRL     A shifted right, zero fill
10   SRA     A shifted right, sign fill
11   SLT     1 if A < B signed, else 0
12   SLTU    1 if A < B unsigned, else 0
13   MUL     Signed 16 x 16 product
14   MULU    Unsigned 16 x 16 product
15   PASS    A
==== ======= =============================================

6.4 Destination codes
---------------------

===== ================================================ ===================
Code  Destination                                      Allowed for
===== ================================================ ===================
0     None                                             all
1-4   ORF A entry 0-3 of this slot                     ALU, multiply, load
5-8   ORF B entry 0-3 of this slot                     ALU, multiply, load
9     XRF of this slot at ``xwa``                      ALU, load
10    XI0 of this slot (result bits 4:0)               ALU
11    XI1 of this slot (result bits 4:0)               ALU
12-15 CUR of AR0-AR3 of this slot (result bits 9:0)    ALU
===== ================================================ ===================

A code that the table does not allow for its source, a reserved operation
(load/store operation 7, sequencer operations 10 to 15) and a word whose
multiply and load in one slot name the same ORF entry are illegal. An
illegal word halts the tile as soon as it is valid at the PC, whatever it
would wait for, before any of its effects, with PC at its address, and sets
STATUS.illegal.

6.5 XRF address
---------------

======== =================================================================
Bits     Meaning
======== =================================================================
5 = 0    Direct: bits 4:0 are the address
5 = 1    Indexed: bit 0 selects XI0 or XI1, bit 1 post-increments it,
         bits 4:2 are written 0 and ignored
======== =================================================================

A post-increment sets XI to XI + 1, or to 0 where XI + 1 equals
``XRF_DEPTH``. Only a field that the word uses steps its XI: ``xra`` with
``xre`` = 1 or with an ST, STS or STL of the slot whose ``sdata`` is 0, and
``xwa`` with ``dst`` = 9 in an operation other than NOP, MUL and MULU. An XI
that a word names twice with post-increment is incremented once, and every
use in that word takes its old value. A read at an address of ``XRF_DEPTH``
or more returns 0 and a write there is dropped.

6.6 Sequencer operations
------------------------

The next address of a word at PC is PC + 1 within its half (bit 5 of PC is
kept, bits 4:0 wrap). Branch conditions read FWD0 as it stands before the
word.

===== ========= ================================================================
op    Name      Effect
===== ========= ================================================================
0     NEXT      Next address
1     JUMP      ``target``
2     LOOP0     If LC0 is not 0, LC0 = LC0 - 1 and branch to ``target``, else next
3     LOOP1     The same with LC1
4     SETLC0    LC0 = {``target``, ``aux``} (12 bits, zero-extended)
5     SETLC1    LC1 = {``target``, ``aux``}
6     BNZ       Branch to ``target`` if FWD0 is not 0
7     BZ        Branch to ``target`` if FWD0 is 0
8     PREFETCH  Start the block of descriptor ``aux`` bits 1:0 (section 6.9)
9     HALT      Stop after this word, PC keeps this word's address, STATUS.halted
other           Illegal
===== ========= ================================================================

6.7 Load/store operations
-------------------------

The CUR field of an address register gives the word address of LD and ST as
it stands. The post-increment then sets CUR to START if CUR equals LIMIT,
else to CUR + STRIDE (modulo 1024, so a STRIDE of 1024 - n steps back by n).
Section 6.8 gives its precedence against an ALU write of the same CUR.

LDS reads half ``s`` of the head input word (slot 0 bits 31:0, slot 1 bits
63:32) and, with bit 15, removes the word. When both slots read the stream in
one word, both read the same head word and it is removed once if either has
bit 15. STS writes half ``s`` of the output staging word and, with bit 15,
pushes the staging word, which then holds the halves that this word writes.
When both slots write the stream in one word, both halves are written and the
word is pushed once if either has bit 15.

LDL takes the head word of a link's input and STL sends a word on a link.
When both slots take from one link in one word, slot 0 takes the head word
and slot 1 the next one. When both send on one link, slot 0's word is sent
first.

6.8 Execution order, stalls and conflicts
-----------------------------------------

The results of a kernel are those of executing its words one at a time in
program order, as described below. They never depend on stalls, conflicts
or fill timing, except that a half in error halts the tile at the first word
that is not valid once its error flag is set (section 6.9).

* Every read of a word (operands, XRF, store data, addresses, FWD for a
  branch) sees the state before the word.
* Every write of a word happens after its reads. Where two writes of one word
  name one register, the load's value is kept over the ALU's, and the ALU's
  write of CUR or XI over the post-increment.
* The memory access of load/store slot 0 comes before that of slot 1. A load
  in slot 1 sees a store in slot 0 to the same address, and of two stores to
  one address, slot 1's data remain.

The hardware behaves as follows.

* A word executes in one cycle, or in two where both load/store slots use one
  data bank or one link direction (section 6.11). Every effect happens
  exactly once.
* The ALU results (ORF, XRF, XI and CUR destinations, FWD, XR), the XI steps,
  the loop counters and the next PC are written at the end of the word's last
  cycle, and a post-increment at the end of its slot's access cycle. A load is
  written at the end of the second cycle after its access. A multiply is
  written at the end of the second cycle after the word's last cycle. A
  result is pending from its word's issue until the edge that writes it.
* A word waits, with none of its effects, while one of the conditions below
  holds. Every wait is resolved before slot 0's access, and a pending mark
  set by slot 0 of a two-cycle word does not hold that word's second cycle.
* A stall holds the PC and the IRF read address. Results already issued
  still land on time.

============== ================================================================
Wait           The word waits while
============== ================================================================
Operand        An ORF entry that an ALU slot other than NOP reads as input A,
               or as input B (not for PASS), has a result pending
Destination    The ORF entry that an ALU operation or a multiply writes, or the
               ORF or XRF entry that a load writes, has a result pending
XRF entry      The XRF entry that the word reads at ``xra`` (``xre`` = 1, or a
               store with ``sdata`` = 0) or that its ALU writes at ``xwa`` has a
               load pending
XRF port       Its ALU write to an XRF would meet a load at that XRF's write
               port (section 6.12)
Input stream   A slot holds LDS and the input queue is empty
Output stream  A slot holds STS with bit 15 and the output queue is full
Link input     A link's input holds fewer words than the word's LDLs take from it
Link output    A link's output queue has fewer free entries than the word's STLs
               send on it
Prefetch       The word is a PREFETCH and a block is open
Fetch          The word at the PC is not valid (section 6.9)
============== ================================================================

A word is executed only if its valid bit was set at the edge that read it.
A word that is written and read at the same edge therefore executes one cycle
later, from a fresh read (section 6.9 gives the fill timing).

6.9 Block prefetch
------------------

A descriptor (PF_ADDR ``n`` and PF_CTL ``n``) names the byte address of a
block (bits 31:4), its length (1 to 32 words) and its IRF half. A PREFETCH
word or a write of PF_GO starts the block at the edge that ends the word's
last cycle or the access cycle: the half's 32 valid bits and its error flag
are cleared, STATUS.block_open is set, the request is raised on the code port
with the descriptor's address and length (a later write of the descriptor
does not change it), and fill beats are written from the half's first word
on. The other half is never touched. Only one block is open in a tile at a
time, from its start to the edge that writes its last beat (the end of cycle
``t`` + 1 in the table below), the beat with ``code_fill_last`` (section 5.2).

A block is refused when its length is 0 or over 32, or when the tile runs
(STATUS.running = 1) and the block's half is the one that holds the PC in the
cycle of the start. A refused block makes no request, clears nothing and sets
STATUS.pf_refused. A PREFETCH that is refused has its other effects as usual,
and a PF_GO that is refused gets no error response.

The table below gives the outcome where the fill meets instruction fetch.
Cycle ``t`` is the cycle in which a beat is at the tile's code port with
``code_fill_valid`` = 1.

============================== =================================================================
Case                           Outcome
============================== =================================================================
Beat ``n`` of a block          Written into word ``n`` of the half (``n`` counts from 0, beats in
                               error included), with its valid bit, at the edge that ends cycle
                               ``t`` + 1
Fetch as the word is written   Not valid from the read at that edge (section 6.8). The word is
                               read again and executes in cycle ``t`` + 3 at the earliest.
Fetch as the block starts      A word of the half read at the edge that starts the block is not
                               valid.
Entry into a half being filled A next address, branch or start (CTRL.run) into a half whose block
                               is still open is allowed. Each word executes once it is valid, and
                               the tile waits at a word that is not valid yet.
Word the block did not write   Stays not valid. Unless the half is in error, the tile waits there
                               until CTRL.run = 0 stops it.
Beat in error                  A beat with ``code_fill_err`` = 1 (an R beat with ``rresp[1]`` = 1,
                               or the beat that ends a block at an AXI reset) is not written, and
                               its word stays not valid. The half's error flag is set at the edge
                               that ends cycle ``t`` + 1. The later beats of the block are still
                               written.
Fetch from a half in error     When the word at the PC is not valid and its half is in error, the
                               tile halts with STATUS.fetch_error and PC keeps the word's address,
                               whichever beat was in error and also when the tile was already
                               waiting for that word. Words that are valid execute normally.
PREFETCH, block open           Waits (section 6.8)
PF_GO, block open or PREFETCH  A PF_GO while a block is open, or in any cycle of a word whose
                               PREFETCH takes effect (both cycles of a two-cycle word, and
                               whether the PREFETCH starts its block or is refused), gets an
                               error response and has no effect.
============================== =================================================================

6.10 Start and halt
-------------------

After reset a tile is halted, every valid bit is 0, and PC and START_PC are
0. A write of CTRL acts as below, and none of these writes gets an error
response.

============ ===================== ==================================================================
CTRL.run     Tile                  Outcome
============ ===================== ==================================================================
1            Halted                Start at the edge that ends the access cycle: PC = START_PC and
             (STATUS.running = 0)  STATUS bits 1 to 4 are cleared. The word at START_PC executes from
                                   the next cycle once it is valid. All other state is kept.
1            Issuing or draining   No effect. A start must wait until STATUS.running reads 0.
0            Issuing               Stop: the word that issues in the access cycle is executed (both
                                   cycles of a two-cycle word), no later word issues, and PC keeps
                                   the address of the next word. STATUS bits 1 to 4 are unchanged.
0            Draining or halted    No effect
============ ===================== ==================================================================

The tile also stops by itself on HALT (section 6.6), on an illegal word
(section 6.4) and on a fetch error (section 6.9). After every stop the tile
drains while its results in flight land. STATUS.running falls at the edge
that ends the first cycle after the stop in which no result is pending
(section 6.8). The stop is the last cycle of the word that stops the tile or
that executes in the access cycle of CTRL.run = 0, or else the cycle of that
access, of the illegal word or of the fetch error. CTRL.run reads 1 while
the tile issues, from the start to the stop, and 0 while it drains and while
it is halted.

6.11 Two load/store slots on one bank or link
---------------------------------------------

Both load/store slots use one resource when both are LD or ST and their
addresses are in one bank (section 6.1; this includes one address), when
both are LDL on one link, or when both are STL on one link. Such a word takes
two cycles, and the PC and the IRF read address are held for the first.

===== ============================= ============================= ==================================
Cycle Load/store slot 0             Load/store slot 1             Rest of the word
===== ============================= ============================= ==================================
1     Access (bank read or write,   None                          None
      link word taken or sent) and
      post-increment
2     None                          Access and post-increment     Both ALUs and multiplies, XRF and
                                                                  XR, the sequencer
===== ============================= ============================= ==================================

Slot 0 always goes first. The waits are checked once, before cycle 1
(section 6.8), and cycle 2 never waits. Every read of the word, slot 1's
address and store data included, sees the state before the word, so the
outcome is that of section 6.8: a load in slot 1 returns slot 0's store to
the same address, a store in slot 1 to the address of slot 0's load leaves
slot 0 with the old word, and of two stores to one address slot 1's data
remain. Each post-increment changes its own slot's address register only,
and an ALU write of slot 0's CUR at the end of cycle 2 overrides slot 0's
post-increment. Slot 0's load lands at the end of cycle 3 and slot 1's at
the end of cycle 4, and the multiplies count their two cycles from cycle 2.

Two LD or ST in different banks, LDL on both links, STL on both links, or an
LDL and an STL on one link take one cycle. LDS and STS never take two cycles
(section 6.7). The register port reaches the banks only while the tile is
halted (DMEM_DATA is H), so it never meets a slot.

6.12 XRF write port
-------------------

Each XRF has one write port, which three writers share: ALU slot ``s`` with
``dst`` = 9 and an address below ``XRF_DEPTH`` and a load of slot ``s`` with
``dst`` = 9 and ``xwa`` below ``XRF_DEPTH``, each at the edge that section 6.8
gives, and the register port, only while the tile is halted.

A load always has the port at its edge and never waits for it. A word whose
ALU write to XRF ``s`` would fall on the edge at which a load of slot ``s``
writes XRF ``s`` waits instead, with none of its effects, whichever entries
the two name, and the check is made again in the next cycle. For a one-cycle
word this holds in the cycle in which such a load lands, that is two cycles
after its access. For a two-cycle word, whose ALU writes at the end of its
second cycle, it holds when such a load had its access in the cycle before
the word's first cycle. A load in slot 0 of the two-cycle word itself lands
after its ALU write. The two XRFs are independent, and a multiply writes
only an ORF entry, which has a write port for each writer. The Murre-KPC
Plan, section 4.6, has an example.

7. Tile registers
=================

Every register is 32 bits. Registers marked H can be accessed only while the
tile is halted (STATUS.running = 0 in the cycle before the access cycle; a
tile that drains is still running). An access to them while it runs, an
access to an unmapped address (0x07, 0x13, 0x15 to 0x17, 0x1C to 0x1F, 0x94
to 0x9F, 0xA2 to 0xFF) and a write to a read-only register give an error
response and have no effect. A read of the write-only PF_GO is no error.
The Reset column gives the value after ``rst_n``; "none" marks state without
a reset value (section 6.1). Only DMEM_DATA has a side effect on a read.

======= ============== ==== ========== ===================================================
Address Name           Type Reset      Description
======= ============== ==== ========== ===================================================
0x00    TILE_ID        RO   0x4D540001 Tile identifier (constant)
0x01    CTRL           RW   0          Bit 0 run. A write starts or stops the tile
                                       (section 6.10); a read gives 1 while the tile
                                       issues words
0x02    STATUS         RO   0          Bits 9:0, section 7.1
0x03    START_PC       RW   0          Bits 5:0, the PC of the next start
0x04    PC             RO   0          Bits 5:0, the address of the word at the IRF
                                       output (executing or waiting)
0x05    LC0            RW H 0          Bits 15:0
0x06    LC1            RW H 0          Bits 15:0
0x08+2n PF_ADDR n      RW   0          Descriptor n (0 to 3), byte address bits 31:4 in
                                       bits 31:4
0x09+2n PF_CTL n       RW   0          Bits 5:0 length (0 to 63; a start accepts 1 to
                                       32), bit 8 half
0x10    PF_GO          WO   -          A write of bits 1:0 = n starts the block of
                                       descriptor n, unless section 6.9 refuses it or
                                       answers it with an error. A read returns 0.
0x11    VALID0         RO   0          Valid bits of half 0, word i in bit i
0x12    VALID1         RO   0          Valid bits of half 1, word 32 + i in bit i
0x14    REVISION       RO   0 (metal)  Bits 3:0: the tile's metal revision, 0 at release
                                       1.2. Bits 31:4 read 0. Each bit is set in metal
                                       alone (section 4.1).
0x18+s  FWD s          RO   0          FWD of slot s
0x1A+s  XR s           RO   none       XR of slot s
0x20+   AR             RW H 0          Slot s, register a, field f at 0x20 + 16s + 4a + f;
                                       f = 0 CUR, 1 STRIDE, 2 START, 3 LIMIT; bits 9:0
0x40+   XRF            RW H none       Slot s, entry i at 0x40 + 32s + i. An entry at or
                                       beyond ``XRF_DEPTH`` reads 0 and ignores a write.
0x80+   ORF            RW H none       Slot s at 0x80 + 8s + e; e = 0-3 A entries, 4-7 B
                                       entries
0x90+   XI             RW H 0          Slot s, index j at 0x90 + 2s + j; bits 4:0
0xA0    DMEM_ADDR      RW   0          Word address bits 9:0
0xA1    DMEM_DATA      RW H none       Data memory word at DMEM_ADDR. Every access to it
                                       without an error, read or write, then adds 1 to
                                       DMEM_ADDR (modulo 1024).
======= ============== ==== ========== ===================================================

7.1 STATUS
----------

===== ===================== ============================================ ==============================
Bit   Name                  Set                                          Cleared
===== ===================== ============================================ ==============================
0     running               Start                                        End of the drain (6.10)
1     halted by HALT        HALT executes                                Start
2     fetch_error           Fetch error (6.9)                            Start
3     pf_refused            A block is refused (6.9)                     Start
4     illegal               An illegal word halts the tile (6.4)         Start
5     north output blocked  At the edge that ends the 16th consecutive   At the edge that ends a cycle
                            cycle in which the north output holds a      in which the output is empty
                            word and its ready is 0                      or its ready is 1
6     south output blocked  The same for the south output                The same
7     block open            A block starts (6.9)                         Its last beat is written (6.9)
8     half 0 in error       A beat in error arrives for a block into     A block into half 0 starts
                            half 0
9     half 1 in error       The same for half 1                          A block into half 1 starts
===== ===================== ============================================ ==============================

7.2 Access while a kernel runs
------------------------------

A tile takes a register access at any time (section 5.4). While it runs, the
kernel and the access meet as below. A read returns the value that the
register holds in the access cycle, and a write takes effect at the edge that
ends it. The RO registers are TILE_ID, STATUS, PC, VALID0, VALID1, REVISION,
FWD and XR, and the H registers are LC0, LC1, AR, XRF, ORF, XI and DMEM_DATA.

=============== ================================= =============================================
Register        Read while running                Write while running
=============== ================================= =============================================
RO registers    The value in the access cycle     Error, no effect
CTRL            1 while issuing, 0 while          run = 0 stops the tile, run = 1 has no effect
                draining                          (section 6.10)
START_PC        The value                         Taken; used by the next start
PF_ADDR, PF_CTL The value                         Taken; a block already started keeps its
                                                  address, length and half. A PREFETCH that
                                                  starts a block at the edge of the write uses
                                                  the old value.
PF_GO           0                                 Starts a block, is refused or gets an error,
                                                  as section 6.9 gives
DMEM_ADDR       The value                         Taken
H registers     Error, no effect                  Error, no effect; DMEM_ADDR is not stepped
=============== ================================= =============================================

8. Streams through the spine
============================

An input word is routed to the tile that ``s_axis_tdest`` names and is
written into that tile's buffer in its row stage at the fourth edge after
the edge that accepts it, for every tile. Each tile has a buffer of
``SAMPLE_IN_DEPTH`` = 4 words, from which words move into the tile's input
queue against the queue's credits (section 5.3). Words for one tile reach it
in the order accepted.

``s_axis_tready`` is a register and depends neither on ``s_axis_tvalid`` nor
on ``s_axis_tdest``. It is 1 in a cycle only if every tile's buffer still has
an entry that no accepted word has claimed, counting the word accepted in the
cycle before, so that any word that it accepts has room whatever its
``tdest``. A word claims an entry when it is accepted and frees it when it
moves into the tile's input queue. Hence:

* while ``s_axis_tready`` is 1, a word with any ``tdest`` is accepted;
* ``s_axis_tready`` falls only in the cycle after a word has been accepted, or
  when ``rst_n`` takes effect, and rises again once every tile has an
  unclaimed entry;
* a tile that takes no input words stops the input for every tile once
  ``SAMPLE_IN_DEPTH`` + 2 = 6 words for it are held (4 in its buffer, 2 in its
  input queue), until its kernel removes one.

Words stay in the buffers and queues while their tile is halted. A start
keeps them, and only ``rst_n`` discards them.

Output words of one tile leave in the order in which the tile pushed them.
Words of different tiles are interleaved in a free order, each with its
tile's index on ``m_axis_tdest``, so a checker compares the sequence of each
tile alone. (The RTL gives each slot of the down-bus to the highest row that
holds a word, the two tiles of a row taking turns while both hold one, so a
lower row waits while higher rows fill every slot.) Once ``m_axis_tvalid`` is
1 it stays 1, with ``m_axis_tdata`` and ``m_axis_tdest`` unchanged, until
``m_axis_tready`` is 1, except when ``rst_n`` takes effect. A tile sends at
most one word a cycle, against the credits of its row buffer (section 5.3).
While ``m_axis_tready`` is held at 0 the buffers and then the tile's output
queue fill, and an STS with bit 15 waits while that queue is full.

9. Code fetch through the spine
===============================

A block request of tile ``k`` becomes one AR with ``arid`` = ``k``, the
block's byte address and ``arlen`` = length - 1, or two ARs where the block
crosses a 4 KB boundary, the first up to the boundary and the second from it.
A burst is outstanding from the issue of its AR (``m_axi_arvalid`` rising) to
its beat with ``m_axi_rlast``. No AR is issued for an ID while a burst of that
ID is outstanding, so the second AR of a split block follows the end of the
first burst. The spine takes block requests one at a time, in an order
between tiles that is not promised (the RTL takes them round robin by tile
index). ARs of different tiles may be outstanding together and their beats
may interleave.

R beats are routed to the tile that ``rid`` names and reach it in order, one
a cycle at most. The beat with ``m_axi_rlast`` of the block's last burst
reaches the tile with ``code_fill_last``, and a beat with ``rresp[1]`` = 1
with ``code_fill_err`` (section 6.9). A beat is dropped, and adds one to
``RDROP``, when its ``rid`` has no burst outstanding or its burst belongs to
no open block (a burst requested before an ``rst_n``).
