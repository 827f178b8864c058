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
rst_n          1     in        Core reset: tiles, stream paths, register master
m_axi_aresetn  1     in        AXI interface reset, shared with the NoC router's port
ring_rst_n     1     in        Ring reset, ``ring_clk`` domain
ring_node_id   4     in        Ring address of this cluster, static
============== ===== ========= ==========================================================

1.2 AXI4 read master (code)
---------------------------

The code port is an AXI4 read master on ``clk``. Only the AR and R channels
exist. Every burst is INCR with 16-byte beats (``arsize`` = 4) and never
crosses a 4 KB boundary.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
m_axi_arvalid  1     out       Address valid
m_axi_arready  1     in        Address ready
m_axi_araddr   32    out       Byte address, bits 3:0 always 0
m_axi_arlen    8     out       Beats less one, 0 to 31
m_axi_arsize   3     out       Always 3'b100
m_axi_arburst  2     out       Always 2'b01 (INCR)
m_axi_arid     3     out       Requesting tile
m_axi_rvalid   1     in        Read data valid
m_axi_rready   1     out       Read data ready, 1 except while the AXI reset is in effect
m_axi_rdata    128   in        One IRF word
m_axi_rresp    2     in        2'b10 and 2'b11 mark the beat in error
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
scan_out       36    out       Chain outputs, 0 while scan_en is 0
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
                                            ``m_axis_tvalid`` = 0. From edge 6 every tile is
                                            in reset. After release, ``s_axis_tready`` rises
                                            at edge 5 of release at the earliest.
m_axi_aresetn    8 ``clk`` cycles           From edge 4: ``m_axi_arvalid`` = 0 and
                                            ``m_axi_rready`` = 0.
ring_rst_n       8 ``ring_clk`` cycles      From edge 4 of ``ring_clk``: ``ring_out_valid`` = 0.
================ ========================== =================================================

At power-up every reset is asserted, and ``rst_n`` is released only after
``ring_rst_n`` has taken effect (edge 4 of ``ring_clk``), so that the
crossing between the two domains starts from a known state. After power-up
each reset can be asserted and released alone, in any order.

A transfer that completes at a port before the edge at which its reset takes
effect is handled normally. No port accepts a transfer while the logic behind
it is in reset. Clocks run during reset, and every clock gate is open while
its domain is in reset.

2.2 rst_n alone
---------------

While ``rst_n`` is in effect, every tile is held in reset, the sample buffers
are emptied and the register master answers nothing. The last output word is
the last one for which ``m_axis_tvalid`` and ``m_axis_tready`` were both 1
before edge 4. Words still in buffers are discarded.

The AXI side of ``code_fetch`` keeps running on ``m_axi_aresetn``. An AR whose
``m_axi_arvalid`` is 1 stays valid until ``m_axi_arready``. R beats are
accepted and dropped until every outstanding burst has ended, and each
dropped beat adds one to ``RDROP``. No AR is issued for an ID while a burst of
that ID is outstanding. A block request that has not been presented as an
AR when ``rst_n`` takes effect is discarded with the tile's state. After
release, a block request is served as soon as the ID's bursts have all
ended.

2.3 m_axi_aresetn alone
-----------------------

When the AXI reset takes effect, every block that a tile has requested and
that has not ended (whether its AR was issued or not, and whatever part of it
has arrived) is ended with an error to its tile. The tile marks that half in
error and can request a new block. Block requests that tiles make while the
AXI reset is in effect are held and issued after release. ``RDROP`` and the
burst counts are cleared.

2.4 ring_rst_n alone
--------------------

While ``ring_rst_n`` is in effect, ``ring_out_valid`` is 0 and the ring node
takes no word. A register access that the core domain has started is
completed and its response is discarded.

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
61      error        Response only: the access had no effect
60:56   reserved     0
55:52   node         Cluster addressed by a request, or answering in a response
51:48   reserved     0
47:40   target       0 to 7: tile; 8: spine; any other value gives an error response
39:32   address      Register word address inside the target
31:0    data         Write data in a request; read data, or the write data, in a response
======= ============ =====================================================================

3.2 Node behaviour
------------------

The node forwards every word that is not a request with ``node`` equal to
``ring_node_id`` one ``ring_clk`` cycle later, unchanged. It takes a request
addressed to it off the ring (the slot leaves empty) and performs it through
the crossing into ``clk``. The response is sent in the first empty outgoing
slot after the access has completed.

The node serves one request at a time. A request that arrives while it is
busy is answered with an error response in its own slot, one cycle later. The
node is idle again at most 6 ``ring_clk`` cycles after it has sent a response.
A ring master therefore leaves at least 6 ``ring_clk`` cycles between the
response of one request and the next request to the same node.

The core domain raises a ready flag once ``rst_n`` has been released and it
has seen the request line low. The node starts a request only while the
synchronized flag is 1 and answers with an error otherwise. If the flag
falls while a request is pending, the node withdraws the request and answers
with an error. A request that got an error changes no register. Every
request gets exactly one response.

4. Spine registers
==================

The spine's registers are reached with target 8. Every register is 32 bits.
Unmapped addresses and writes to read-only registers give an error response.

======= =========== ==== ===================================================================
Address Name        Type Description
======= =========== ==== ===================================================================
0x00    CLUSTER_ID  RO   0x4D4B5043
0x01    SCRATCH     RW   No function, reset to 0
0x02    RDROP       RO   R beats dropped since the AXI reset, saturating at 0xFFFF
0x03    FETCH_STAT  RO   Bits 7:0 block open for each tile, bits 15:8 burst outstanding
                         for each ID, bit 16 AXI reset in effect
0x04    IN_WORDS    RO   Words accepted at ``s_axis`` since ``rst_n``, wrapping
0x05    OUT_WORDS   RO   Words sent at ``m_axis`` since ``rst_n``, wrapping
======= =========== ==== ===================================================================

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
rst_n          1     in        Synchronous reset from the row stage, active low
scan_en        1     in        Shift enable
test_mode      1     in        Opens every clock gate
scan_in        4     in        Chain inputs
scan_out       4     out       Chain outputs (tied to 0 until chains are stitched)
============== ===== ========= ==========================================================

5.2 Code port
-------------

A block request is a valid/ready handshake. Fill beats arrive in order, one
per cycle at most, and are always taken.

================= ===== ========= =======================================================
Port              Width Direction Description
================= ===== ========= =======================================================
code_req_valid    1     out       Block request valid, a register output
code_req_ready    1     in        Request taken in a cycle in which both are 1
code_req_addr     28    out       Byte address bits 31:4 of the first word
code_req_len      5     out       Words less one, 0 to 31
code_fill_valid   1     in        Fill beat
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
samp_in_valid     1     in        Input word
samp_in_data      64    in        Input word data
samp_in_credit    1     out       One input queue entry freed, a register output
samp_out_valid    1     out       Output word, a register output
samp_out_data     64    out       Output word data, a register output
samp_out_credit   1     in        One spine buffer entry freed
================= ===== ========= =======================================================

5.4 Register port
-----------------

The spine sends one request at a time and waits for its response, which comes
within 8 cycles.

================= ===== ========= =======================================================
Port              Width Direction Description
================= ===== ========= =======================================================
reg_req_valid     1     in        Request, one cycle
reg_req_write     1     in        1 write, 0 read
reg_req_addr      8     in        Register word address
reg_req_wdata     32    in        Write data
reg_rsp_valid     1     out       Response, one cycle, a register output
reg_rsp_rdata     32    out       Read data, a register output
reg_rsp_err       1     out       The access had no effect, a register output
================= ===== ========= =======================================================

5.5 Neighbour links
-------------------

Each link carries 32-bit words with valid and ready. A word moves in a cycle
in which both are 1. The sender's valid and data and the receiver's ready are
register outputs, and each input has a two-entry skid buffer. The north
output of tile ``k`` feeds the south input of tile ``k+2``. At the column ends
the cluster ties the input's valid and the output's ready to 0.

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
address registers of the same number.

================ ============================ ================================================
State            Size                         Use
================ ============================ ================================================
ORF A, ORF B     4 x 32 bits each, per slot   Operands of ALU ``s``, inputs A and B
FWD              32 bits per slot             Last result of ALU ``s`` (not of a multiply)
XRF              ``XRF_DEPTH`` x 32 per slot  Indexed register file, 1R1W
XR               32 bits per slot             Last value read from XRF ``s``
XI0, XI1         5 bits each, per slot        XRF index registers
AR0 to AR3       10 bits each field, per slot Address registers (CUR, STRIDE, START, LIMIT)
LC0, LC1         16 bits each                 Loop counters
DMEM             1024 x 32 bits               Four banks, bank = word address bits 1:0
IRF              64 x 128 bits                Two halves of 32 words, one valid bit a word
================ ============================ ================================================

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
1      xre     1: read XRF at ``xra`` into XR
0      -       Reserved, 0
====== ======= ===================================================================

The load/store slot fields are as follows (bit numbers within the 20-bit field).

====== ======= ===================================================================
Bits   Field   Contents
====== ======= ===================================================================
19:17  op      0 NOP, 1 LD, 2 ST, 3 LDS, 4 STS, 5 LDL, 6 STL, 7 reserved
16:15  ar      LD, ST: address register. LDS: bit 15 pops the input word.
               STS: bit 15 pushes the output word. LDL, STL: bit 15 is 0 north, 1 south
14     inc     LD, ST: post-increment the address register
13:10  dst     Load destination, codes 1 to 9 of table 6.4
9:5    xwa     XRF address for ``dst`` = 9, direct
4:3    sdata   Store data: 0 XRF of this slot at the ALU slot's ``xra``, 1 FWD of this
               slot, 2 FWD of the other slot, 3 XR of this slot
2:0    -       Reserved, 0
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
independent lanes. A multiply takes A and B bits 15:0 and writes its 32-bit
product two cycles after the word executes.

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

A code that the table does not allow for its source, a reserved operation and
a word whose multiply and load in one slot name the same ORF entry are
illegal. An illegal word halts the tile before any of its effects and sets
STATUS.illegal.

6.5 XRF address
---------------

======== =================================================================
Bits     Meaning
======== =================================================================
5 = 0    Direct: bits 4:0 are the address
5 = 1    Indexed: bit 0 selects XI0 or XI1, bit 1 post-increments it,
         bits 4:2 are 0
======== =================================================================

A post-increment sets XI to XI + 1, or to 0 where XI + 1 equals
``XRF_DEPTH``. An XI that a word names twice with post-increment is
incremented once, and every use in that word takes its old value. A read at an
address of ``XRF_DEPTH`` or more returns 0 and a write there is dropped.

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
9     HALT      Stop after this word, STATUS.halted
other           Illegal
===== ========= ================================================================

6.7 Load/store operations
-------------------------

An address register gives the word address of LD and ST as it stands. The
post-increment then sets CUR to START if CUR equals LIMIT, else to
CUR + STRIDE (modulo 1024). An ALU write to the same CUR in the same word
takes precedence over the post-increment.

LDS reads half ``s`` of the head input word (slot 0 bits 31:0, slot 1 bits
63:32) and, with bit 15, removes the word. When both slots read the stream in
one word, both read the same head word and it is removed once. STS writes
half ``s`` of the output staging word and, with bit 15, pushes the staging
word. When both slots write the stream in one word, both halves are written
and the word is pushed once.

LDL takes the head word of a link's input and STL sends a word on a link.
When both slots take from one link in one word, slot 0 takes the head word
and slot 1 the next one. When both send on one link, slot 0's word is sent
first.

6.8 Execution order, stalls and conflicts
-----------------------------------------

The results of a kernel are those of executing its words one at a time in
program order, as described below. They never depend on stalls, conflicts
or fill timing.

* Every read of a word (operands, XRF, store data, addresses, FWD for a
  branch) sees the state before the word.
* Every write of a word happens after its reads. Where two writes of one word
  name one register, the load's value is kept over the ALU's, and the ALU's
  write of CUR over the post-increment.
* The memory access of load/store slot 0 comes before that of slot 1. A load
  in slot 1 sees a store in slot 0 to the same address.

The hardware behaves as follows.

* A word executes in one cycle. Where both load/store slots use one resource
  (one data bank, one link direction), the word takes two cycles: slot 0's
  access and post-increment take place in the first, and everything else
  (slot 1, both ALUs, both multiplies, the sequencer) in the second. Every
  effect happens exactly once.
* A load is written at the end of the second cycle after its access. A
  multiply is written at the end of the second cycle after the word's last
  cycle.
* A word waits, with none of its effects, while any register that it reads or
  writes has a load or multiply result pending, while a result would need an
  XRF write port in the cycle in which the word's own ALU write to that XRF
  would take place, while a queue that it reads is empty or that it writes is
  full, and while a PREFETCH finds a block open. Every wait is resolved before
  slot 0's access, and a pending mark set by slot 0 of a two-cycle word does
  not hold that word's second cycle.
* A stall holds the PC and the IRF read address. Results already issued
  still land on time.

A word is executed only if its valid bit was set at the edge that read it.
A word that is written and read at the same edge therefore executes one cycle
later, from a fresh read.

6.9 Block prefetch
------------------

A descriptor names the byte address of a block (bits 31:4), its length (1
to 32 words) and its IRF half. A PREFETCH word (or a write of PF_GO) starts
the block: the half's valid bits and error flag are cleared, the request is
sent, and fill beats are written from the half's first word on. Only one
block is open in a tile at a time. A block into the half that holds the PC
while the tile runs, or of length 0 or over 32, is refused: no request is
made and STATUS.pf_refused is set.

A beat with an error is not written and marks the half in error. When the
word at the PC is not valid and its half is in error, the tile halts with
STATUS.fetch_error, also when it was already waiting for that word, and PC
keeps the word's address. The later beats of the block are still written.

6.10 Start and halt
-------------------

After reset a tile is halted, every valid bit is 0 and PC is 0. Writing
CTRL.run = 1 while halted starts execution at START_PC. Writing CTRL.run = 0
while running halts the tile after the word in execution, and results in
flight land before STATUS.running falls.

7. Tile registers
=================

Every register is 32 bits. Registers marked H can be accessed only while the
tile is halted. An access to them while it runs, an unmapped address or a
write to a read-only register gives an error response and has no effect.

======= ============== ==== ========================================================
Address Name           Type Description
======= ============== ==== ========================================================
0x00    TILE_ID        RO   0x4D540001
0x01    CTRL           RW   Bit 0 run
0x02    STATUS         RO   Bit 0 running, 1 halted by HALT, 2 fetch_error, 3
                            pf_refused, 4 illegal, 5 north output blocked, 6 south
                            output blocked, 7 block open, 8 half 0 in error, 9
                            half 1 in error. Bits 1 to 4 are cleared by a start.
0x03    START_PC       RW   Bits 5:0
0x04    PC             RO   Bits 5:0
0x05    LC0            RW H Bits 15:0
0x06    LC1            RW H Bits 15:0
0x08+2n PF_ADDR n      RW   Descriptor n (0 to 3), byte address bits 31:4 in bits 31:4
0x09+2n PF_CTL n       RW   Bits 5:0 length, bit 8 half
0x10    PF_GO          WO   Start the block of descriptor bits 1:0; error if a block
                            is open
0x11    VALID0         RO   Valid bits of half 0, word i in bit i
0x12    VALID1         RO   Valid bits of half 1
0x18+s  FWD s          RO   FWD of slot s
0x1A+s  XR s           RO   XR of slot s
0x20+   AR             RW H Slot s, register a, field f at 0x20 + 16s + 4a + f;
                            f = 0 CUR, 1 STRIDE (signed), 2 START, 3 LIMIT; bits 9:0
0x40+   XRF            RW H Slot s, entry i at 0x40 + 32s + i
0x80+   ORF            RW H Slot s at 0x80 + 8s + e; e = 0-3 A entries, 4-7 B entries
0x90+   XI             RW H Slot s, index j at 0x90 + 2s + j; bits 4:0
0xA0    DMEM_ADDR      RW   Word address bits 9:0, incremented after each DMEM_DATA access
0xA1    DMEM_DATA      RW H Data memory word at DMEM_ADDR
======= ============== ==== ========================================================

North or south output blocked means that the link's output has held a word for
which ready has stayed 0 for 16 cycles or more.

8. Streams through the spine
============================

An input word is routed to the tile that ``s_axis_tdest`` names and is
written into that tile's buffer in its row stage exactly four cycles after the
port accepts it, for every tile. ``s_axis_tready`` is a register. It is 1 in
a cycle only if every tile's buffer still has an entry that no accepted word
has claimed, counting the word accepted in the cycle before, so that any word
that it accepts has room whatever its ``tdest``.
Words for one tile reach it in the order accepted.

Output words of one tile leave in the order in which the tile wrote them.
Words of different tiles are interleaved in a free order, each with its
tile's index on ``m_axis_tdest``. Once ``m_axis_tvalid`` is 1 it stays 1,
with ``m_axis_tdata`` and ``m_axis_tdest`` unchanged, until ``m_axis_tready``
is 1, except when ``rst_n`` takes effect.

9. Code fetch through the spine
===============================

A block request of tile ``k`` becomes one AR with ``arid`` = ``k``, or two
where the block crosses a 4 KB boundary. No AR is issued for an ID while a
burst of that ID is outstanding, so the second AR of a split block follows
the end of the first burst. R beats are routed
to the tile that ``rid`` names and reach it in order. An R beat whose ``rid``
has no burst outstanding is dropped and adds one to ``RDROP``. ARs of
different tiles may be outstanding together and their beats may interleave.
