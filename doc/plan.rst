..
   ===========================================================================
   plan.rst
   Murre-KPC specification, floorplan and clocking
   ===========================================================================

==============
Murre-KPC Plan
==============

Murre-KPC is a cluster of eight kernel processors for the baseband of a 5G
radio unit, built in ASAP7. One tile, ``murre_tile``, is hardened once and
placed eight times as four mirrored pairs on both sides of a vertical spine. The spine, ``murre_spine``, holds the logic
that the tiles share and is laid out flat in the top level ``murre_cluster``.
A tile runs kernels from a 64-word instruction register file whose words drive
two ALU slots and two load/store slots directly. The spine fetches code over
AXI4, carries the sample streams between the cluster's ports and the tiles,
and gives the register ring access to the registers of both levels. The cluster is
estimated at about 206,000 cells and 48 SRAM macros as placed.

The ports, registers, instruction word, ring format and ordering rules are
specified in the Murre-KPC Interface, which this plan does not repeat.

1. Design
=========

1.1 Levels and modes
--------------------

The design is implemented and signed off at two levels, named as follows.

======= ================= ======================== ===============================
Level   Top module        Configuration            Locked limits
======= ================= ======================== ===============================
tile    ``murre_tile``    ``signoff/tile.toml``    ``signoff/tile.limits.toml``
cluster ``murre_cluster`` ``signoff/cluster.toml`` ``signoff/cluster.limits.toml``
======= ================= ======================== ===============================

Both levels are timed in two modes, ``func`` and ``shift``. The clocks are
``clk`` for the core and ``ring_clk`` for the register ring (section 7). The
tile has only ``clk``.

1.2 Targets
-----------

The design is held to the targets below. Those that the sign-off command does
not measure are checked by short scripts of the project.

============================ ======================================== ==============================
Target                       Value                                    Checked by
============================ ======================================== ==============================
Core clock                   983.04 MHz, closed at SS, 0.63 V, 100 C  sign-off timing
Timing uncertainty           30 ps setup, 8 ps hold, hold also at FF  sign-off timing
AXI4 port budgets            510 ps in and out                        sign-off timing
Stream port budgets          360 ps in and out                        sign-off timing
Ring port budgets            5.0 ns in and out                        sign-off timing
Stream throughput            one 64-bit word a cycle on each stream,  bench workload, 1000 words per
                             also across a kernel switch              1000 cycles or more
Sample latency               at most 5 cycles from the port to any    RTL assertion in ``sample_in``,
                             tile's buffer                            driven by the bench
Tile utilization             52% within one point, cells, taps and    project script on the
                             macros over the core of the routed tile  routed tile
Plain channels between tiles at most 12 um                            project script
SLVT share                   at most 25% of the cells of each level   project script
Clock skew at flops          at most 100 ps across the cluster, at SS project script on flat timing
                             and FF
Static IR drop               3% per rail, with 3 mW per data bank and sign-off IR check of each
                             2 mW per IRF macro                       level
Flat timing                  clean with extracted parasitics in all   project script
                             eight placements
Budget revision              tile budgets revised once from the first run record
                             flat run, worst slack per placement
                             recorded before and after
Floorplan rules              keep-out, pin sides, macro orientation,  project script in CI
                             chains, routing layers
============================ ======================================== ==============================

2. Tile
=======

2.1 Units
---------

A tile contains the units listed below, each at full size from the first
synthesis. ``XRF_DEPTH`` was planned at 16 and may be set from 8 to 32 to
bring the tile nearest its cell estimate. The first synthesis set it to
32, the depth nearest the estimate (sections 8.1 and 8.2).

================= ======= =====================================================================
Unit              Count   Contents
================= ======= =====================================================================
``tile_seq``      1       PC, next-address selection, loop counters, the wait decision and the
                          scoreboard of results in flight
``tile_prefetch`` 1       descriptors, block requests, fill writes into the IRF, valid bits and
                          error flags of both halves
``irf_ram``       1       wrapper of the two 64x64 register-file macros that hold 64 words of
                          128 bits
``alu_slot``      2       ORF A and ORF B, operand and forwarding selection, 32-bit ALU, FWD
``mul16``         2       two-stage 16 x 16 multiplier beside its ALU slot
``xrf``           2       indexed register file of ``XRF_DEPTH`` x 32 bits (1R1W), XI0, XI1 and
                          XR
``lsu_slot``      2       AR0 to AR3 with post-increment and wrap, load and store control, load
                          register
``dmem_xbar``     1       forward crossbar from the two slots to the four banks, conflict
                          detection, return crossbar
``dmem_bank``     4       wrapper of one 256x32 SRAM macro
``link_port``     2       north and south link registers with the skid buffers on the inputs
``stream_port``   1       two-entry input and output queues, their credits, the output staging
                          word
``tile_regs``     1       register port, control and status registers
``clock_gate``    several wrapper of the integrated clock gate, with test enable and reset
                          override
================= ======= =====================================================================

2.2 Data flow
-------------

The word at the IRF's output drives both ALU slots, both load/store slots and
the sequencer in the cycle in which it executes, with no instruction register
after the IRF. Each ALU slot selects its inputs from its ORF entries, the FWD
of either slot, its XR or the immediate, and writes its result at the end
of the cycle into the destination that the word names and into its FWD. A
multiply takes the same inputs, passes the two stages of ``mul16`` and writes
an ORF entry two cycles later.

Each load/store slot addresses the data memory with its address register as it
stands. The forward crossbar takes the address to the bank that bits 1:0
select, and the post-increment updates only the register, in a loop of its
own. The bank's data return through the return crossbar into the slot's load
register and reach their destination one cycle later. LDS and STS move sample
words between the slots and ``stream_port``, and LDL and STL move link words
through ``link_port``. The sequencer chooses the next IRF read address from the
word's sequencer field, and ``tile_prefetch`` writes fill beats into the half
that is not running.

3. Register hierarchy and addressing
====================================

The tile adopts the storage hierarchy and the addressing of the ELM processor
in "Efficient Embedded Computing" (Dally et al., IEEE Computer, July 2008),
from the sections on instruction supply and on data supply. Most operands are
read from very small register files at the ALU inputs, arrays that need
indirect access are kept in an indexed register file, and instructions come
from a register file that the program fills ahead of use, so the data memory
and the code port are used rarely. The levels are listed below from the ALU
outward. Their fields and encodings are given in the Murre-KPC Interface,
section 6.

============ ==================== ======================== ====================================
Level        Size                 Ports                    Access
============ ==================== ======================== ====================================
ORF A, ORF B 4 x 32 bits for each 1 read, 1 write each for entry named in the word, read in the
             ALU input            ALU, multiply and load   same cycle as the operation
FWD          32 bits per slot     read by both slots       last ALU result of the slot
XRF          ``XRF_DEPTH`` x 32   1 read, 1 write          direct, or indexed through XI0 or
             bits per slot                                 XI1 with post-increment and wrap
Data memory  4 banks of 256 x 32  1 access per bank a      AR0 to AR3 with post-increment by
             bits                 cycle                    STRIDE and wrap from LIMIT to START
IRF          64 x 128 bits in two 1 read, 1 write          filled by block prefetch under
             halves                                        program control
============ ==================== ======================== ====================================

The ORFs are small enough to be read and written in the same cycle as the
operation, which keeps the operand loop to one cycle. The XRF is addressed
either by a field of the word or through an index register that can
post-increment and wraps at ``XRF_DEPTH``, so a kernel walks a small table
without address instructions. The address registers post-increment by a
stride and wrap from a limit back to a start value, which makes a circular
buffer a single load or store. The wrap compares the register as it stands with
LIMIT, so no adder lies ahead of the bank pins.

The IRF is managed by the program, not by hardware. A PREFETCH names a block
of up to 32 words, which is filled into the half that is not running while the
other half executes, so a kernel switch is a branch with no wait. The word
drives the slots directly, which is the exposed pipeline of the reference
design. Unlike the reference design, the IRF has a fixed split into two halves
of 32 words, and each ORF has a write port for each of its three sources.

4. Execution timing
===================

The tables in this section follow the words W0, W1 and so on of one kernel,
where Wn is at PC n and would be at the IRF's output in cycle n if nothing
waited. A write listed in a cycle takes place at the edge that ends the cycle,
and the IRF read address listed is the one captured at that edge. Each table
shows only the units that its case involves.

4.1 Plain issue
---------------

A word that has nothing to wait for executes in the cycle in which it is at
the IRF's output, and the next address is captured at the end of the same
cycle, as shown below for three words.

===== ========== ================ =============== ================ =========
Cycle IRF output IRF read address ALU slots       Load/store slots Sequencer
===== ========== ================ =============== ================ =========
0     W0         1                W0 operates,    W0 addresses its NEXT
                                  results written banks
1     W1         2                W1 operates,    W1 addresses its NEXT
                                  results written banks
2     W2         3                W2 operates,    W2 addresses its NEXT
                                  results written banks
===== ========== ================ =============== ================ =========

4.2 Load and use
----------------

A load addresses its bank in the cycle of its word. The bank is read and the
data pass the return crossbar in the next cycle, and the data are written at
the end of the cycle after that. A word three cycles after the load reads the
loaded value without waiting. In the example below W0 loads bank 1 into ORF A
entry 0 of slot 0 and W3 reads it.

===== ========== ================= ========== =============== ================ =============
Cycle IRF output Load/store slot 0 Bank 1     Load register 0 ORF A0 of slot 0 ALU slot 0
===== ========== ================= ========== =============== ================ =============
0     W0         LD with AR0 as it address                                     W0
                 stands, AR0       captured
                 post-incremented
1     W1         W1                reads W0's W0's word                        W1
                                   word       captured
2     W2         W2                                           W0's word        W2
                                                              written
3     W3         W3                                                            W3 reads W0's
                                                                               word
===== ========== ================= ========== =============== ================ =============

4.3 Stall
---------

A word waits, with none of its effects, while a register that it reads or
writes has a load or multiply result pending. A wait holds the PC and the IRF
read address, and results already issued land on time. In the example below W1
reads ORF A entry 0, which the load of W0 in section 4.2 writes at the end of
cycle 2.

===== ========== ================ ==================== ============= ================
Cycle IRF output IRF read address Scoreboard           ALU slot 0    ORF A0 of slot 0
===== ========== ================ ==================== ============= ================
0     W0         1                A0 pending until the W0
                                  end of cycle 2
1     W1         1                W1 waits for A0      none
2     W1         1                W1 waits for A0      none          W0's word
                                                                     written
3     W1         2                no mark              W1 reads W0's
                                                       word
4     W2         3                                     W2
===== ========== ================ ==================== ============= ================

The wait decision joins the bank compare, the XRF port check of section 4.6,
the queue states and the valid bit of the word, and drives the IRF read
address in the same cycle (section 8.8).

4.4 Multiply
------------

A multiply captures its inputs in the cycle of its word, passes its two stages
in the next two cycles and writes the product into an ORF entry at the end of
the second of them. It writes no FWD. In the example below W0 multiplies in
slot 0 into ORF B entry 1 and W2 reads that entry, so W2 waits for one cycle.

===== ========== ================ ================ ============ ================
Cycle IRF output IRF read address ALU slot 0       Multiplier 0 ORF B1 of slot 0
===== ========== ================ ================ ============ ================
0     W0         1                W0 selects A and inputs
                                  B for MUL        captured
1     W1         2                W1               stage 1
2     W2         2                W2 waits for B1  stage 2      product written
3     W2         3                W2 reads the
                                  product
===== ========== ================ ================ ============ ================

4.5 Bank conflict
-----------------

A word whose two load/store slots use one bank, or one link direction, takes
two cycles. Slot 0's access and post-increment take place in the first. Slot
1's access and post-increment, both ALUs, both multipliers and the sequencer
act in the second, and each effect happens once. The IRF read address is
held for one cycle so that the word stays at the IRF's output. In the example
below W1 loads from bank 2 in slot 0 and stores to bank 2 in slot 1.

===== ========== ================ ================ ================ ================== ================
Cycle IRF output IRF read address Load/store 0     Load/store 1     ALUs and sequencer Bank 2
===== ========== ================ ================ ================ ================== ================
0     W0         1                W0               W0               W0
1     W1         1                LD address, AR   none             none               slot 0's address
                                  post-incremented                                     captured
2     W1         2                none             ST address and   W1 operates,       reads slot 0's
                                                   data, AR         results written,   word, captures
                                                   post-incremented NEXT               slot 1's write
3     W2         3                W2               W2               W2
4     W3         4                W3               W3               W3
===== ========== ================ ================ ================ ================== ================

Slot 0's load lands at the end of cycle 3, and a load in slot 1 would land at
the end of cycle 4. A multiply of a two-cycle word counts its two cycles from
the second cycle.

The result of a word must not depend on whether it takes one cycle or two.
Every wait of a two-cycle word is therefore resolved before slot 0's access,
and the second cycle does not wait. The pending mark that slot 0's load sets
in the first cycle does not hold the second cycle, and every read of the word
(ALU operands, XRF, store data, branch condition) sees the state before the
word. Without this rule, a word whose slot 0 loads one of its own ALU operands
would add the loaded value when it meets a conflict and the old value when it
does not. Results of earlier words cannot change a read either, because a
word that reads a register with a result pending has waited for it before its
first cycle.

4.6 XRF write port
------------------

Each XRF has one write port, which the load of its slot and the ALU write of
its slot share. A load that writes an XRF reserves that XRF's port, in the
scoreboard, for the edge at which it will land. A word waits, before any of
its effects, if its ALU write to an XRF would need the port at a reserved
edge. The check uses the cycle in which the word's ALUs act, which is the
second cycle of a two-cycle word. Multiplies write only ORF entries, which have
a write port for each source, so they never need an XRF port.

In the example below W0 loads XRF0 entry 3, which lands at the end of cycle 2.
W1 has both load/store slots on one bank, and ALU slot 0 writes XRF0 entry 5.
Executed in cycles 1 and 2, W1 would write XRF0 at the same edge as the load.
W1 therefore waits in cycle 1 and executes in cycles 2 and 3.

===== ========== ================ ================== ================ =========== ================
Cycle IRF output IRF read address XRF0 port reserved Load/store slots ALU slot 0  XRF0 write
===== ========== ================ ================== ================ =========== ================
0     W0         1                end of cycle 2 by  W0's LD issued   W0
                                  W0's load
1     W1         1                end of cycle 2     none, W1 waits   none
2     W1         1                                   W1 slot 0 access none        W0's load into
                                                                                  entry 3
3     W1         2                                   W1 slot 1 access W1 operates W1's result into
                                                                                  entry 5
4     W2         3                                   W2               W2
===== ========== ================ ================== ================ =========== ================

The same check holds a one-cycle word that writes XRF0 from its ALU two cycles
after the load.

4.7 Block prefetch and fill
---------------------------

A PREFETCH clears the valid bits and the error flag of its half and raises the
block request, and the spine returns the block as fill beats (Murre-KPC
Interface, section 6.9). A beat that reaches the tile's code port is
registered and written into the IRF, with its valid bit, at the end of the
next cycle, which keeps the IRF's write pins off the port's timing.

A word is executed only if its valid bit was already set at the edge that read
it. A copy of that bit is captured with each IRF read. Otherwise the word
waits and is read again, so a word that is written and read at one edge
executes one cycle later from a fresh read. In the example below the word at
PC 10 prefetches a two-word block into half 1, the first beat arrives 28
cycles after the request (the latency of the NoC is not fixed), and the kernel
jumps to PC 32 at the edge at which word 32 is written. Word 33 meets the same
case at the edge that ends cycle 32. In this table the cycles are counted from
the PREFETCH and the words are named by their IRF address.

===== ======================= =============== ================ ================== ===========
Cycle Code port               IRF write       IRF read address IRF output         Sequencer
===== ======================= =============== ================ ================== ===========
0                                             11               PREFETCH at PC 10  half 1
                                                                                  cleared
1     ``code_req_valid`` and                  12               word 11            NEXT
      ``code_req_ready`` at 1
2-28  AR and R beats at the                                    half 0             half 0 runs
      AXI port
29    beat for word 32                                         half 0
30                            word 32, valid  32               JUMP 32            branch
                              set
31    beat for word 33, last                  32               word 32, not valid waits
                                                               at its read
32                            word 33, valid  33               word 32            NEXT
                              set, block ends
33                                            33               word 33, not valid waits
                                                               at its read
34                                            34               word 33            NEXT
===== ======================= =============== ================ ================== ===========

5. Spine
========

5.1 Units
---------

The spine contains the units below. Its logic is split between the foot band
and one row stage for each row of tiles. A row stage holds the two tiles'
sample buffers and the row's registers of the up-bus, the down-bus, the fill
bus, the register path and ``rst_n``.

================== ============================================================================
Unit               Contents
================== ============================================================================
``code_fetch``     AXI4 read master for code, one open block per tile, ARID equal to the tile
                   index, R beats routed by RID, the drop count
``sample_in``      ``s_axis`` port register, per-tile claim counts and ``s_axis_tready`` at the
                   foot, four-stage up-bus, one buffer of ``SAMPLE_IN_DEPTH`` words per tile in
                   its row stage, credits for the tile's input queue
``sample_out``     one buffer of ``SAMPLE_OUT_DEPTH`` words per tile in its row stage, down-bus
                   with one slot a cycle granted at the foot, ``m_axis`` port register
``reg_master``     register accesses in the ``clk`` domain, to the spine registers and to each
                   tile's register port
``ring_node``      register ring node in the ``ring_clk`` domain
``sync_handshake`` four-phase request and acknowledge crossing between ``ring_node`` and
                   ``reg_master``
``reset_sync``     two-stage synchronizer and fan-out register for each reset
``clock_gate``     the clock gate wrapper that the tile uses
================== ============================================================================

5.2 Sample streams
------------------

An input word accepted at the foot is carried by the up-bus to the row stage
of the tile that ``s_axis_tdest`` names and is written into that tile's buffer
four cycles after acceptance. The rows nearer the foot pass the same number of
stages, so all tiles see the same latency and the same credit loop. From the
buffer the word moves into the tile's two-entry input queue against the
queue's credits. Output words take the reverse path. A tile sends against the
credits of its row buffer. The foot issues one slot permit a cycle up the
spine while its landing queue has room, and a permit coming down picks up
a word from the first row that holds one, top row first, the two tiles of a
row taking turns. The word reaches the foot's landing queue of four entries
and the ``m_axis`` register. The permit's round trip is 5 cycles, which the
landing queue covers, so no slot is lost while any buffer holds a word. The
buffer depths are derived in section 8.3.

``s_axis_tready`` is a register, so its value for a cycle is fixed in the cycle
before, when the ``tdest`` of the next word is not yet known. A ready that
followed the credit of the addressed tile could not be registered. The foot
therefore keeps, for each tile, the number of buffer entries that no accepted
word has claimed. It sets ``s_axis_tready`` for the next cycle only if every
tile still has such an entry after the word accepted in the present cycle has
claimed an entry, so any word accepted next has room whatever its ``tdest``.
The entry held back in this way is part of each buffer's depth. A tile whose
buffer fills stops the input for all tiles, and the depth keeps this from
happening in normal operation.

5.3 Code fetch
--------------

A block request passes its tile's row stage to ``code_fetch`` at the foot,
which issues the burst, or two where the block crosses a 4 KB boundary. The
second burst of a split block is issued after the first has ended, so an ID
never has two bursts outstanding. R beats are routed by ``m_axi_rid`` up the
fill bus and reach the tile as fill beats, one a cycle at most.

5.4 Register access
-------------------

``ring_node`` takes a request for this cluster off the ring and passes it
through ``sync_handshake`` to ``reg_master``, which performs it on a spine
register or, through the row stage, on a tile's register port. The response
crosses back and leaves in the first empty slot. The handshake's data are held
stable from before the request rises until the acknowledge returns.

6. Resets
=========

6.1 Timing and length
---------------------

Every flip-flop has a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. Each reset enters at the foot, passes a
two-stage synchronizer in ``reset_sync`` and one fan-out register, and reaches
its flops as a synchronous reset. Edge 1 is the first edge at which the
synchronizer's first stage samples the new level. The second stage follows at
edge 2 and the fan-out register at edge 3, so the spine's flops take their
reset value at edge 4. For the tiles, ``rst_n`` passes one more register in
the row stage and one inside the tile, and the tile's flops are reset at edge
6. Release is counted in the same way. A clock gate is forced open by the
same synchronized reset as its flops, so gated flops are reset at the same
edges.

The effect at each port is listed in the Murre-KPC Interface, section 2.1.
The outputs concerned are ``s_axis_tready`` and ``m_axis_tvalid`` for
``rst_n``, ``m_axi_arvalid`` and ``m_axi_rready`` for ``m_axi_aresetn``, and
``ring_out_valid`` for ``ring_rst_n``, counted in ``ring_clk``. All of them
are spine registers, so they are 0 from edge 4.
After release ``s_axis_tready`` rises at edge 5 at the earliest, because it is
computed from the claim counts, which hold their reset value up to edge 4.

Each reset must be held for at least 8 cycles of its clock. For ``rst_n`` this
covers the 6 edges that the tiles need with 2 cycles to spare, for a first
sample that resolves late in the synchronizer at assertion and at release.
The spine is then in reset at edges 4 to 11 and the tiles at edges 6 to 13, so
the whole domain is in reset together for at least 6 edges and the buses and
row stages are cleared while both their ends are in reset. The same minimum is
used for ``m_axi_aresetn`` and ``ring_rst_n``, whose logic is reset from edge
4.

At power-up all three resets are asserted, and ``rst_n`` is released only
after ``ring_rst_n`` has taken effect at its fourth ``ring_clk`` edge. The
ring side's request line of ``sync_handshake`` is cleared by the ring reset,
and the core side must see that line at a known level before it leaves its
own reset. A four-state run with ``rst_n`` released 8 ns after power-up, long
before the ring reset reaches its logic, left the register path unknown and
``ring_out_valid`` unknown after the first ring request (``fill_race`` in
the simulator, with the bench's minimum resets unordered). After power-up
each reset may be asserted alone.

6.2 State cleared
-----------------

The state that each reset clears is listed below. In a tile, ORF and XRF
entries and the contents of the macros have no reset value, and all other tile
registers have one.

================= ============ ===============================================================
Reset             Domain       State reset
================= ============ ===============================================================
``rst_n``         ``clk``      every tile, the spine's sample paths (claim counts, up-bus, row
                               buffers, tile credits, down-bus, port registers),
                               ``reg_master``, the ``clk`` side of ``sync_handshake`` with its
                               ready flag, the tile side of ``code_fetch``, SCRATCH, IN_WORDS
                               and OUT_WORDS
``m_axi_aresetn`` ``clk``      the AXI side of ``code_fetch`` (AR register, bursts outstanding
                               for each ID, R routing) and RDROP
``ring_rst_n``    ``ring_clk`` ``ring_node`` and the ``ring_clk`` side of ``sync_handshake``
================= ============ ===============================================================

6.3 Each reset alone
--------------------

With ``rst_n`` alone, the AXI side of ``code_fetch`` keeps running. It
completes an AR that is waiting for ``m_axi_arready`` and drains the bursts
that tiles requested before the reset, dropping their beats into RDROP, so a
tile that fetches after release never receives a stale beat. ``ring_node``
keeps forwarding, and a request for the cluster gets an error response because
the ready flag is 0.

Resetting the AXI side alone clears the bursts outstanding. A tile whose block
had been requested would then wait for code that never comes. From edge 4 of
``m_axi_aresetn``, ``code_fetch`` therefore ends each block that a tile has
requested and that has not ended, whether its AR was issued or not and however
many beats have arrived. It sends each such tile one beat with
``code_fill_err`` and ``code_fill_last`` at 1, all tiles in the same cycle. A
request whose handshake completed at edge 4 or earlier counts as made before
the AXI reset and gets its error beat too. The tile marks
the half in error and closes the block. A branch into a word of that half that
is not valid halts the tile with STATUS.fetch_error, and the tile can start a
new block at once. Block requests that tiles make while the AXI reset is in
effect are held and issued after release. The tiles and the streams go on
running.

With ``ring_rst_n`` alone, ``ring_out_valid`` is 0 and the node takes no word.
An access that ``reg_master`` has started is completed and its response is
discarded. The ``clk`` side then waits for the request line to fall before it
takes another request, so no access is performed twice.

7. Clocks and modes
===================

7.1 Clocks
----------

The two clocks run as follows in the two modes.

============ ============================== ===== =========================================
Clock        func                           shift Domain
============ ============================== ===== =========================================
``clk``      1017.25 ps                     10 ns tiles and the spine, except the ring side
``ring_clk`` 10 ns, asynchronous to ``clk`` 10 ns ``ring_node`` and its side of
                                                  ``sync_handshake``
============ ============================== ===== =========================================

The core clock is eight times the sample rate of 122.88 Msps. Its period of
1017.2526 ps is rounded to 1017.25 ps, toward the faster side, so the
constraint is never looser than the clock. ``ring_clk`` is asynchronous to
``clk`` in ``func``.

In ``func``, ``scan_en`` and ``test_mode`` are 0 and the ports have the budgets
of section 1.2. Each budget counts from the mean clock arrival at the port
registers, not from the edge at the ``clk`` pin, so the cluster's insertion
delay takes nothing from it. In ``shift``, both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are 1, ``test_mode`` opens every clock gate through its test
enable, and every port has a budget of 5.0 ns in and out. Setup uncertainty is
30 ps and hold uncertainty 8 ps in both modes.

7.2 Crossings
-------------

All crossings lie in the spine. Besides the reset synchronizers, the only
one is ``sync_handshake``, whose request and acknowledge each pass two
synchronizer stages. Its data words are held stable from before the request
rises until the acknowledge returns, and they pass two-stage synchronizers
too, so every bit that crosses meets a synchronizer. The clocks are declared
asynchronous, and every crossing keeps a maximum delay of one ``clk`` period
instead of being left unconstrained.

The request word is loaded a ``ring_clk`` period before the request rises.
The response word is loaded two ``clk`` cycles before the acknowledge rises,
so under the same bound it reaches its first stage at least one ``clk``
period (1017 ps), less the skew between the two launching flops, ahead of
the acknowledge.

The core's ready flag also crosses into ``ring_clk``, and the ring side
returns the flag that it acts on through two ``clk`` stages. After a reset of
the core side the flag rises only when that echo and the request line both
read 0. The echo falls at the ``ring_clk`` edge that clears the request, so
a request that the ring side launched before it saw the flag fall is gone
before the core side can take one, however short the reset.

With the rated clocks and a reset shorter than the echo, the edges after
edge 4 of the assertion are counted as follows. The ring side reads the flag
low at the second ``ring_clk`` edge. The echo falls and any request is
cleared at the third, and three ``clk`` edges later the flag rises. The ring
side reads it high at the fifth ``ring_clk`` edge, so a request is performed
from the sixth. The Murre-KPC Interface (section 3.2) states the eighth,
which leaves one edge for each ring-side synchronizer that resolves a cycle
late.

7.3 Tile port budgets
---------------------

The tile's port budgets are not among the locked limits. They started at half
the ``clk`` period on each side with a minimum of 0, and they were revised
once, from the layouts of the first flat timing run (run flat_1). For each
port group that run gives the worst time that the cluster uses outside the
eight copies, counted from the copy's mean clock arrival at its flops. For an
input that is the latest arrival at the copy's first cells, and for an output
the time from the copy's driver to the capturing register, with setup and its
uncertainty. The revised budget outside the tile is that figure plus a tenth
of the period (101.7 ps), rounded up to 10 ps, so one constraint set serves
the far and the near copies alike. Sign-off holds every port of a partition
to at least half the period outside, so a group whose figure and margin come
to less keeps half the period (508.6 ps). The minimum stays at 0. The scan
and test controls carry no functional path at the cluster, because the
cluster gates the tiles' scan ports with ``scan_en``, so they keep half the
period, as does every port in ``shift``.

The table below gives the revised budgets in ps. The tile keeps the period
less the budget and the 30 ps of setup uncertainty for its own part.

================ ===== ============= ====== ====== ==================
Port group       Dir.  Worst outside Budget Tile's Worst copy
                       (flat_1)              part
================ ===== ============= ====== ====== ==================
code_req_ready   in    284.7         508.6  478.6  u_tile_1
code_fill_valid  in    236.2         508.6  478.6  u_tile_5
code_fill_last   in    296.8         508.6  478.6  u_tile_5
code_fill_err    in    330.4         508.6  478.6  u_tile_2
code_fill_data   in    351.0         508.6  478.6  u_tile_2
code_req_valid   out   391.0         508.6  478.6  u_tile_5
code_req_addr    out   413.9         520    467    u_tile_5
code_req_len     out   297.4         508.6  478.6  u_tile_4
samp_in_valid    in    243.5         508.6  478.6  u_tile_4
samp_in_data     in    230.3         508.6  478.6  u_tile_1
samp_out_credit  in    194.7         508.6  478.6  u_tile_0
samp_in_credit   out   269.6         508.6  478.6  u_tile_2
samp_out_valid   out   329.0         508.6  478.6  u_tile_3
samp_out_data    out   166.8         508.6  478.6  u_tile_6
reg_req_valid    in    261.8         508.6  478.6  u_tile_2
reg_req_write    in    310.1         508.6  478.6  u_tile_0
reg_req_addr     in    343.6         508.6  478.6  u_tile_0
reg_req_wdata    in    346.6         508.6  478.6  u_tile_0
reg_rsp_valid    out   269.1         508.6  478.6  u_tile_5
reg_rsp_err      out   398.6         510    477    u_tile_4
reg_rsp_rdata    out   459.7         570    417    u_tile_4
north_in_valid   in    545.3         650    337    u_tile_5
north_in_data    in    481.7         590    397    u_tile_4
north_out_ready  in    390.3         508.6  478.6  u_tile_5
south_in_valid   in    350.8         508.6  478.6  u_tile_5
south_in_data    in    219.5         508.6  478.6  u_tile_5
south_out_ready  in    308.5         508.6  478.6  u_tile_5
north_in_ready   out   379.0         508.6  478.6  u_tile_3
north_out_valid  out   399.0         510    477    u_tile_3
north_out_data   out   205.3         508.6  478.6  u_tile_3
south_in_ready   out   519.3         630    357    u_tile_7
south_out_valid  out   602.8         710    277    u_tile_7
south_out_data   out   444.3         550    437    u_tile_6
rst_n            in    187.8         508.6  478.6  u_tile_0
scan_en,         in    untimed       508.6  478.6  -
test_mode,
scan_in
scan_out         out   untimed       508.6  478.6  -
================ ===== ============= ====== ====== ==================

The links between vertically adjacent tiles took the largest figures. In
flat_1 each of them ran from the tile's pin into the spine and back, because
repair buffers could stand only there, which cost a link about 205 ps. The
cluster now keeps the nets between two tiles as drawn, so the link budgets
hold that time as margin.

In flat_3 ``code_req_addr`` of the row-2 tiles took 559.8 ps outside the
copies against its budget of 520 ps. Row 2's stage passes those requests on
by wire to row 1's down-bus registers, which the placer had put 130 um below
the tiles' code port. These registers are now moved to the top of their
fence (section 9.2), and in flat_4 the group takes 516.5 ps.

8. Sizes and margins
====================

The first estimates of this section were made before any synthesis and are
kept where no run has replaced them. Where a measured figure stands, the run
that gave it is named. Macro sizes are those of the PDK's abstracts.

8.1 Tile outline
----------------

Before the first synthesis the tile's area was estimated as follows.

==================== =================== ==========
Item                 Arithmetic          Area (um2)
==================== =================== ==========
Logic cells          24,000 x 0.11       2,640
With scan            2,640 x 1.10        2,904
With tree and repair 2,904 x 1.15        3,340
Data banks           4 x 8.36 x 42.0     1,404
IRF macros           2 x 8.36 x 28.0     468
Cells and macros     3,340 + 1,404 + 468 5,212
Core at 52%          5,212 / 0.52        10,023
==================== =================== ==========

The layouts up to RTL freeze used a tile of 100 x 100 um. Its routed tile
(run route_2) held 3,698 um2 of cells and taps and 1,873 um2 of macros,
58.3% of its core of 9,558 um2. The outline is therefore set from the routed
tile. Utilization is cells, taps and macros over the core, with
fillers counted as free space, and the core lies 1.08 um inside the die on
every side, which keeps whole rows (0.27 um) and sites (0.054 um) along both
axes.

The routed tile was measured at three outlines in run route_3, with hold
repaired by BUFx2 and BUFx4, and at the present outline in run route_4, with
the kit's delay cells.

=================== ======= ====================== =========== ===========
Die (um)            Run     Core                   Cells, taps Utilization
=================== ======= ====================== =========== ===========
105.84 x 105.84     route_3 103.68 um, 10,750 um2  3,600 um2   50.9%
104.76 x 104.76     route_3 102.60 um, 10,527 um2  3,712 um2   53.1%
105.30 x 105.30     route_3 103.14 um, 10,638 um2  3,694 um2   52.3%
104.76 x 104.76     route_4 102.60 um, 10,527 um2  3,517 um2   51.2%
=================== ======= ====================== =========== ===========

In route_3 the cells and taps varied by about 110 um2 between layouts,
mostly with the number of hold buffers on the scan paths (1,600 to 2,400
BUFx2 and BUFx4), which is 1% of the core. Release 1.0 was therefore built
at 105.30 x 105.30 um, whose core of 103.14 um holds 382 rows of 1,910
sites.

Hold is now repaired with the kit's delay cells (HB1xp67 to HB4xp67). Both
levels keep 3 ps of hold margin behind the tree and at global route, where
the tile kept 10 ps and the cluster 30 ps, and the ECO stage repairs the
last misses on sign-off's extraction. The cluster's setup margin stays at
30 ps, because its long up-bus wires read slower at sign-off than in the
estimates. The tile's hold buffers fell from 2,337 to 819 (run hold_1), and
at 105.30 um the routed tile then held only 50.98% of its core, outside the
point that the check allows below the specification's 52%. The locked
outline goals ask for a die of at least 10,950 um2, and the smallest square
on the row pitch within them is 104.76 um. The tile is therefore 104.76 x
104.76 um, an area of 10,975 um2, whose core of 102.60 um holds 380 rows of
1,900 sites, and the routed tile holds 51.2% of its core there.

8.2 Cluster outline
-------------------

The cluster is two tiles and the spine wide, 2 x 104.76 + 27 = 236.52 um. It
is 36 + 4 x 104.76 + 3 x 6 + 6 = 479.04 um tall, from the foot band, four
rows of tiles, three gaps between rows and the north band, rounded up to
whole rows at 479.25 um, so the north band is 6.21 um. The die is 113,352
um2, about twice as tall as wide. The foot band is 36 um tall so that it
holds the 30 um keep-out with room above it for the port logic. The spine's
width puts each row stage, at the spine's centre, 13.5 um from both tiles'
spine edges, within the limit of 15 um.

Before synthesis the spine's cells were estimated at 14,000 x 0.11 x 1.10 x
1.15 = 1,948 um2, against about 18,500 um2 in the spine and the foot band.
The sample buffers hold 8 x (4 + 4) x 64 = 4,096 bits, the largest part of
the spine.

The specification's estimate of about 206,000 cells as placed rests on
tiles of about 24,000 cells. The tile synthesizes to about 18,100 cells at
``XRF_DEPTH`` = 32, the largest depth allowed (run xrf_depth), so the planned
size is 8 x 18,100 + 14,000 = 159,000 cells at synthesis. The routed
cluster of run route_4 places 8 x 20,700 + 30,347 = 195,947 cells, the tile
copies included. No logic is added to reach the estimate.

8.3 Sample buffer depths
------------------------

An input buffer entry is claimed at the foot when a word is accepted and is
counted free again only after the claim loop below, measured from acceptance
until the freed entry can be claimed by the next acceptance.

======== ====== ========================================================================
Term     Cycles Reason
======== ====== ========================================================================
T_up     4      up-bus from the port register to the write into the row buffer
T_hand   0      the word passes into the buffer's head register at its write, and the
                release leaves in the same cycle while the tile's queue has room
T_return 2      release relay down the spine for rows 2 and 3 (1 for rows 0 and 1)
T_ready  1      the freed claim is seen by the registered ``s_axis_tready``
Loop     7      T_up + T_hand + T_return + T_ready (6 for rows 0 and 1)
======== ====== ========================================================================

In sustained operation each tile receives one word every 8 cycles. The loop
of 7 cycles is shorter than that spacing, so one entry carries a tile's
stream, and the reserve of the ready rule adds a second. The longest stall of
a tile in normal operation (3 cycles, two waiting on a load or multiply and
one for a bank conflict) is taken by the tile's two-entry input queue, which
keeps draining the buffer while the tile catches up. The source may also
group up to three consecutive words for one tile without the input falling,
which needs 3 entries and the reserve. ``SAMPLE_IN_DEPTH`` is therefore 4.
A kernel switch adds no stall, because it is a branch (section 3). A PREFETCH
that finds a block open, a halted tile and a link that holds its reader are
not normal operation and can make ``s_axis_tready`` fall.

An output buffer entry is claimed by the tile's send and returned by
``samp_out_credit``. Its loop is counted below.

====== ====== ===================================================================
Term   Cycles Reason
====== ====== ===================================================================
Send   1      tile's ``samp_out_valid`` register to the write into the row buffer
Slot   1      the word leaves on the down-bus one cycle after its write at the
              earliest
Credit 1      ``samp_out_credit`` register in the row stage
Count  1      the tile's credit count, read for its next send
Total  4      1 + 1 + 1 + 1
====== ====== ===================================================================

Four credits let a tile send one word a cycle while its buffer gets a down-bus
slot every cycle, so ``SAMPLE_OUT_DEPTH`` = 4. No stall term is needed,
because a tile without a credit holds its STS and loses no word, and the
down-bus, not the tile, sets the output rate.

8.4 Pins
--------

All signal pins of the cluster lie on the south edge. The count from the
Murre-KPC Interface, section 1, is as follows.

============================ ======================================== ====
Group                        Ports                                    Pins
============================ ======================================== ====
Clocks, resets, node address ``clk`` to ``ring_node_id``              9
AXI4 read master             ``m_axi_``                               186
Sample streams               ``s_axis_``, ``m_axis_``                 138
Register ring                ``ring_in_``, ``ring_out_``              130
Test                         ``scan_en``, ``test_mode``, ``scan_in``, 74
                             ``scan_out``
Total                                                                 537
============================ ======================================== ====

The pins are centred on the spine at x = 118.26 um, with ``clk`` in the
middle. The keep-out begins at x = 206.52 um, so a centred row can span at
most 2 x (206.52 - 118.26) = 176.52 um. A span of 150 um gives a pitch of 150 / 537 =
0.28 um. With the pins alternating between M5 and M7, each layer carries a
pin every 0.56 um, which is 11 M5 tracks of 48 nm or 8 M7 tracks of 64 nm.

The tile's pins, from the Murre-KPC Interface, section 5, are placed as below.

================ ================================================== ====
Edge (R0)        Ports                                              Pins
================ ================================================== ====
West, spine side code port 166, sample ports 132, register port 76, 386
                 clock, reset and test 12
North            north link                                         68
South            south link                                         68
East             none                                               0
================ ================================================== ====

On the 104.76 um spine edge, 386 pins take 0.27 um each, or 0.54 um on each of M4
and M6, which is 11 M4 tracks of 48 nm or 8 M6 tracks of 64 nm. The code fill
pins stand at the IRF's height. On the north and south edges the output pins
of one link stand at the same x as the input pins of the other, so the links
of tiles ``k`` and ``k+2`` meet straight across the gap between rows.

8.5 Channels
------------

Rows of tiles stand 6 um apart as planned and 5.832 to 6.024 um as placed
on the routing grid (section 9.2), about half the limit of 12 um for plain
channels.
The gaps hold no cells, only the link wires between the rows and the
cluster's straps. The spine is not a plain channel, because it holds the row
stages.

8.6 Clock skew
--------------

The 100 ps limit on skew at flops across the cluster is shared as follows.

================ ====== ===============================================================
Part             Share  Basis
================ ====== ===============================================================
Inside the tile  40 ps  the tile's tree, built once and the same in all placements
Between row taps 30 ps  equal, equally buffered branches from the cluster's mid-height
Spine            30 ps  spine flops balanced against the taps with the tile's published
                        insertion delay
Total            100 ps 40 + 30 + 30
================ ====== ===============================================================

The early IRF read clock of section 10 reaches a macro, not a flop, and is
not counted in the tile's share.

8.7 Static IR drop
------------------

The drops of the two levels add, because the tile's drop builds on the
cluster grid's drop at the tile's feed points. The 3% allowed on each rail is
therefore shared as below, with 3 mW for each data bank and 2 mW for each IRF
macro.

======= ===== =========================================== ===========================
Level   Share Fed at                                      Macro power
======= ===== =========================================== ===========================
Tile    1.0%  the M6 points under the cluster's M7 straps 4 x 3 mW + 2 x 2 mW = 16 mW
Cluster 2.0%  the crossings of the chip's M8 straps with  8 x 16 mW = 128 mW
              the cluster's M7 straps
Total   3.0%
======= ===== =========================================== ===========================

The power of the logic is taken from the activity of the bench's sustained
workload. The tile's own sign-off run gives its power, and the cluster's IR
analysis adds that power at each of the eight copies.

8.8 Path budgets
----------------

At SS the period of 1017.25 ps loses 30 ps to setup uncertainty and 51 ps to
5% OCV, which leaves about 940 ps for logic, clock-to-output and setup. The
paths below are the ones that set the tile's structure, with their estimated
delays at SS.

============== ======================================== ====== ==================== ================
Path           From and to                              Cycles Estimate             Margin
============== ======================================== ====== ==================== ================
Operand loop   IRF (240), select fan-out, ORF and       1      850 ps, or 700 ps    90 ps, or 240 ps
               forwarding mux, 32-bit add, ORF write           with the IRF clock
                                                               early
Bank address   address register, bank compare,          1      520 ps               420 ps
               arbitration, forward crossbar, bank pins
               (setup 55)
Wait decision  bank compare, wait decision, IRF read    1      520 ps               420 ps
               address
Address update address register, stride add, wrap       1      600 ps               340 ps
               compare and select, address register
Bank return    bank read (240), return crossbar, load   1      380 ps               560 ps
               register
Branch         IRF, branch decision, next PC, IRF read  1      500 ps               440 ps
               address
Multiply       16 x 16 product in two stages            2      650 ps a stage       290 ps a stage
Sample up-bus  port register at y = 20 um to the next   3      about 165 ps a stage about 770 ps a
               two stages and the last, 78.2 um apart                               stage
Sample up-bus  last stage at y = 254.5 um to every row  1      about 350 ps         about 590 ps
               buffer, one net of 332 um with four
               loads
Core reset     ``rst_n`` fan-out register in the foot   1      about 800 ps         about 135 ps
               band to the rows' reset registers, up
               to 385 um
Bank gate      wait decision, bank select, across the   1      about 700 ps, gate   about 100 ps
               tile to the bank's clock gate                   clock 70 ps early
============== ======================================== ====== ==================== ================

The SRAM macros are characterized at a typical corner only, with 218 ps from
clock to output and 50 ps setup. The budgets take them with a 10% derate (240
and 55 ps). That derate is smaller than the slowdown of the cells from typical
to SS, so each path through a macro is an estimate until a slow-corner view
exists. The operand loop is built from the IRF's clock-to-output, a select
fan-out of about 66 ps, one mux level for the ORF read and forwarding, a
32-bit add of about 309 ps, the ORF write with the result select merged into
it, and setup, with the two slots side by side so that the forwarding wires
stay short. It uses SLVT cells on the loop only. The up-bus stages and the
reset's fan-out are estimated at the rate of about 2.1 ps an um of buffered
wire. The far row stage stands at y = 420.7 um, so the last up-bus stage,
at the rows' mid-height, reaches 166 um up and down, and the reset's
fan-out register in the foot band about 385 um up. Both are single-cycle
paths timed at sign-off.

9. Floorplan
============

9.1 Tile
--------

The tile is described in R0, with the spine at its west edge. Coordinates are
in um from the tile's south-west corner. The floorplan script derives every
macro's place from the die, the macros' sizes and the gaps below, so the
figures of the table follow from the 104.76 um outline. As placed on the
routing grid, the macros stand up to 0.044 um north of these figures.

============================== ==================== =============================================
Object                         Orientation          Placement (um, R0)
============================== ==================== =============================================
IRF macros (2)                 MY, pins to the east 6.0 from the west edge, stacked 2.0 apart and
                                                    centred on the mid-height: x 6.0 to 14.36,
                                                    y 23.38 to 51.38 and 53.38 to 81.38
Inner bank stack (banks 0, 1)  R0, pins to the west 6.04 from the east edge less a bank and the
                                                    5.94 channel: x 76.06 to 84.42, y 9.38 to
                                                    51.38 and 53.38 to 95.38
Outer bank stack (banks 2, 3)  R0, pins to the west 6.04 from the east edge: x 90.36 to 98.72,
                                                    same rows as the inner stack
ALU slots and ORFs             group                east of the IRF at mid-height, slot 0 south
                                                    and slot 1 north of the middle
XRFs and multipliers           group                beside their slots, slot 0's to the south and
                                                    slot 1's to the north
Load/store slots, crossbar     group                between the ALU slots and the inner stack,
                                                    with the outer stack's port in the channel
                                                    between the stacks
Sequencer, prefetch, registers group                along the west edge, near their pins and the
                                                    IRF's address and write pins
Link ports                     group                at the centres of the north and south edges
============================== ==================== =============================================

The IRF stands 6 um in from the west edge, so that pins at its height reach
their logic along that channel on M2 to M4 or over the macro on M6. The code
fill pins stand on the west edge along the IRF's span (y 23.38 to 81.38) and
the clock pin at mid-height. Because the IRF and the outer stack stand at
almost the same distance from their edges, the IRF's centre line (10.2 um
from the west edge) is the mirror image of the outer stack's (10.2 um from
the east edge) about the tile's centre, and the inner stack's lies 24.5 um
from the east edge. The macros block M1 to M4, and their supply pins on M4
are reached from the tile's M5 straps. Tiles route on M1 to M6.

9.2 Cluster
-----------

The tiles are placed as listed below, with tile ``k`` in row ``k / 2`` and
column ``k % 2``, at a planned row pitch of 104.76 + 6 = 110.76 um. Each
placed outline is that of section 8.1. The floorplan then puts each tile on
the cluster's routing grid, so that its pins meet the cluster's tracks. The
corners below are the placed ones, which leave row pitches of 110.592 and
110.784 um and gaps of 5.832 to 6.024 um between rows.

==== === ====== =========== ======================
Tile Row Column Orientation Lower-left corner (um)
==== === ====== =========== ======================
0    0   0      MY          (0.000, 36.096)
1    0   1      R0          (131.760, 36.096)
2    1   0      MY          (0.000, 146.880)
3    1   1      R0          (131.760, 146.880)
4    2   0      MY          (0.000, 257.472)
5    2   1      R0          (131.760, 257.472)
6    3   0      MY          (0.000, 368.256)
7    3   1      R0          (131.760, 368.256)
==== === ====== =========== ======================

The other regions of the cluster are listed below.

=========== ========================== ========================================================
Region      Extent (um)                Contents
=========== ========================== ========================================================
Foot band   y 0 to 36, full width      ``code_fetch``, the foot of ``sample_in`` and
                                       ``sample_out``, ``reg_master``, ``ring_node``,
                                       ``sync_handshake``, ``reset_sync``, the south column-end
                                       ties
Pin band    x 41.26 to 195.26, y 0 to  the ports, with no M5 to M7 straps and no cell rows
            1.08, rows cut to y 1.35
Keep-out    x 206.52 to 236.52, y 0 to no cells and no M1 to M7
            30
Spine       x 104.76 to 131.76, y 36   the four row stages and the buses between them
            to 473.04
Row stage r centred at x 118.26, y     the row's sample buffers in both directions, bus
            88.38 + 110.76 r           registers, the ``rst_n`` register for the row
Up-bus      y 20, 98.2, 176.3 and      the four stages of the up-bus, the last of which writes
stages      254.5, in the spine        every row's buffers
Row gaps    5.832 to 6.024 um          link wires and straps only
North band  y 473.04 to 479.25         north column-end ties of tiles 6 and 7
=========== ========================== ========================================================

Both tiles of a row face the spine, the west tile placed MY and the east tile
R0. The up-bus's port register stands in the foot band at y = 20 um and its
last stage at the rows' mid-height (y = 254.52 um), with the two stages
between them evenly spaced, so no row's buffers are more than two rows from
the last stage. Row 1's down-bus registers (``g_down_reg``) also end the
code requests, register responses and sample words that row 2's stage
passes on by wire, so they are moved to the top of their fence after global
placement (section 7.3). The nets between two tiles' link pins are kept as
drawn, so no repair buffer takes them into the spine and back. The
cluster's ports stand on the south edge at the spine's foot, as section 8.4
derives. The cluster routes on M1 to M7, and the keep-out carries placement
and routing blockages on M1 to M7.

9.3 Power grid
--------------

Each tile has the standard-cell rails on M1 and M2, M5 and M6 straps at a
pitch of 2.7 um, and its supply pins on M6. The cluster's M7 straps run north
to south in VDD and VSS pairs. Over each tile a pair stands over the IRF and
over each bank stack, 10.2 and 24.5 um from the tile's edges, and at the
mirror images of these places. One more pair stands at the tile's centre and
one midway between the centre and each inner pair. Over an R0 tile that is
10.2, 24.5, 38.44, 52.38, 66.32, 80.26 and 94.56 um from its spine edge. The set
is symmetric about the tile's vertical centre, so in the R0 and the MY tiles
the pairs stand at the same places, within 0.03 um. Within a pair the nets
change sides, because the cluster draws every pair in one order and the MY
tile is mirrored. Each orientation therefore has its own feed points, and
the tile's IR drop is analysed at both sets. Over the
spine and the foot band the straps follow a regular pitch, and they stop
short of the keep-out.

Along the south edge the M5 to M7 straps also stop short of the pin band,
1.08 um tall over the port span and 2 um beyond it on each side, so that no
strap or via stack stands beside a pin. The rails up to the band's top are
then fed along their length alone, and the first whole sign-off at the
present outline read 1.98% of VSS drop there (13.9 mV), against the
cluster's 2.0% (run route_4). The five rows that touch those rails (y 0 to
1.35 um) are therefore cut over the band.

The tile's IR analysis is fed only at the M6 points under those M7 straps. The
chip's M8 straps run east to west across the cluster, each net's 20 um apart,
VDD at y = 10 + 20k um and VSS 10 um above it, and the cluster's IR analysis
is fed where they cross its M7 straps. Both sets of feed points are written
from the layouts by the project's feed-point script, which also checks that
every tile copy of one orientation is fed at the same points.

9.4 Spare and revision cells
----------------------------

Both levels carry spare cell groups, so that a logic fix after tape-out can
be made in metal alone (the procedure is in the integration notes). A fix
of the decode and control logic most often needs an extra term or a changed
condition, and sometimes a missed state. Each group therefore holds the gate
kinds that those parts of the netlist use most, an inverter, a buffer that
can drive a long wire and two flip-flops, as the table below lists. Every
input of a group is tied to the group's own tie-low cell, and every output
is left open. A 16-bit or wider change, or a new counter, is beyond a group
and would need several.

================ ===== ========================== =======================
Cell             Count Use                        Area each (um2)
================ ===== ========================== =======================
INVx1            3     inversion, polarity fix    0.0437
NAND2x1, NOR2x1  2, 2  decode terms               0.0875
AND2x2, OR2x2    2, 2  decode terms               0.0875
AO21x1, OA21x2   1, 1  set and clear conditions   0.0875, 0.1021
AO22x1           1     two-way select             0.1312
XOR2x2           1     parity, compare            0.1604
BUFx4f           1     a long wire                0.1166
DFFHQNx1         2     a missed state             0.2916
TIELOx1          1     ties the group's inputs    0.0437
================ ===== ========================== =======================

A group covers 2.06 um2 and is placed over four rows at one spot. The goal
is that every flip-flop lies within 20 um of a group. The floorplan script
samples every placeable point (the tile's core, and the spine's row-stage
fences and the foot band in the cluster, outside the macros' halos and the
keep-out), seeds a group on a 26 um grid, adds groups where a point is out
of reach and drops every group that the others can stand in for. The
sampled reach is held to 19 um, because the samples stand up to 1.08 um
apart. The result, from the 1.2 floorplans, is given below against each
level's standard-cell area after routing (taps in).

======= ====== ===== ============= ============== ========= =================
Level   Groups Cells Reach (um)    Spare area     Cell area Share
======= ====== ===== ============= ============== ========= =================
Tile    22     418   18.36         45.2 um2       3,558 um2 1.3%
Cluster 35     665   18.36         72.0 um2       4,575 um2 1.6%
======= ====== ===== ============= ============== ========= =================

The spare flip-flops have their clocks on the tree (a leaf net of ``clk``),
and their data inputs tied low. A flop used by a fix then needs no new clock
wire and no change to the tree, whose sinks, skew and insertion stay as
signed off. The cost is their clock pins' load, 44 flops in the tile and
70 in the cluster, against about 4,650 and 6,750 flops of logic. The spine's ``ring_clk`` domain
holds only the ring node and gets no spare flop, so a missed state there
would be made from gates. Every spare is FIXED and marked do-not-touch
(the flops only once the tree is built, since the tree builder refuses
do-not-touch sinks), so timing and hold repair never use or move them, and
the scan swap leaves them plain and off the chains.

Each bit of REVISION (interface section 4.1) is a wrapper of a tie-high and
a tie-low cell with the bit's net on the low one. After global placement,
each pair is placed side by side and FIXED next to the spot where the placer
put the cell that drives the bit, so a new revision moves one short wire.

10. Clock tree
==============

10.1 Cluster distribution
-------------------------

``clk`` enters at the centre of the south edge and is distributed by a
chain of like repeaters, each a ``BUFx12f_ASAP7_75t_L`` that drives one
stage of wire. The trunk runs up the spine's centre line from a foot buffer
at y = 3 um to the rows' mid-height at y = 254.56 um in three stages of
83.85 um. There it splits into two chains of two stages of 55.34 um to the
middle of the lower pair of rows (y = 143.87 um) and of the upper pair
(y = 365.24 um), and each of these splits again into one stage of 55.39 um
to each row's mid-height. Every row tap therefore lies behind the foot
buffer and six repeaters, through the same lengths of wire. At each row two
taps stand side by side. One drives the clock pins of both tiles, on their
spine edges 13.5 um to either side, and nothing else. The other drives the
row stage's trees. The flow finds the spine's centre line and the rows'
heights from the tiles as placed, and moves a repeater along its stage
where a block or a placement blockage covers its point.

The stage length follows from the routed wire and the repeater at SS. In
sign-off's extraction of the 1.2 layout the trunk's M7 runs carry 12.5
ohm/um and 0.165 fF/um, the figures of the default width. The router draws
the non-default rule's width on no segment and sign-off holds the rule's
nets to the LEF's spacing, so the rule is kept only for the global
router's track count. At SS ``BUFx12f`` takes about 21 ps with a 20 ps
input edge and 0.23 kohm of drive (its delay slope from 46 to 92 fF), with
2.26 fF of input. ``BUFx16f`` has the same input and 0.35 kohm, and is
slower at every load that the trunk presents. A stage of length L takes::

    t(L) = t0 + Rd (c L + Cin) + r L (c L / 2 + Cin)

which is shortest per micron at L = sqrt(2 (t0 + Rd Cin) / (r c)), about
144 um. The extraction keeps each straight run as one resistor with the
run's coupling at its far node, where the global route's estimate spreads
it along the run, and the difference grows faster than the length: about 1
ps on a 55 um stage and 3.4 ps on the 111 um branch of release 1.2, and 33
ps on its 221 um trunk, whose 231 ps edge also slowed the next buffer. At
84 um a stage takes about 34 ps by the formula, 12% more per micron than
the best, and the spine's 251.5 um to mid-height falls into three equal
stages and each 110.8 um branch into two. On the routed layout of release
1.3 the global route's estimate of each trunk repeater's input lies within
3 ps of sign-off's extraction (``runs/signoff_6.rst``, section 3).

The foot band's tap lies behind the foot buffer and six repeaters too.
The odd repeaters are placed at one point 35 um west of the centre line
and the even ones at one point 35 um east, and are legalized side by side,
so each stage crosses 70 um of the band (50 um for the first, 35 um for
the last, 365 um in all against the rows' 418 um). The foot's stages carry
less wire than the rows', so in sign-off's extraction its tap is reached
47 ps before the row taps at SS and 34 ps before them at FF, and the
balance below delays the foot's heads by the difference at SS. Balanced
so, the port registers' mean arrival equals the spine's mean within 0.1 ps
at SS (415.1 against 415.2 ps) and at FF (258.4 ps at both) in run
signoff_6.
Release 1.2 fed the foot's tap through 237 um of wire brought back down
from mid-height, and release 1.0 from the foot by buffers alone, which put
its flops 69 ps before the first row's at FF.

Every free port register of the spine, the registers that a port reaches or
that reach a port through logic alone, hangs on the foot's tap, so that the
port budgets count from one compact tree. A port register that the placer
leaves above the foot band is moved to the band's top after global
placement, and the up-bus's first stage keeps its place at y = 20 um
(section 8.8). Left to the placer, the sample
input's credit counters stood at 143 um and the output's permit register
at 224 um, and the foot's tree reached them through a 200 um branch.

The tree builder keeps its buffers out of the row stages' fences, so it
stands a row stage's buffers in the gaps between the rows, about 50 um from
their flops. After the trees are built, each tree buffer whose loads all
lie in one fence is moved to the centre of its loads and joins the fence,
leaves first and then the buffers above them, before the heads are
balanced. Left in the gaps, one leaf's 100 um net, routed partly on M3 to
M5, reached 133 ps of slew at TT against the limit of 60 ps (run route_8).

The tile's tree is built once, inside the tile, and its insertion delay is
published with the tile's timing views as the mean arrival at its flops
behind the loads of its clock pin (146.5 ps at SS and 85.5 ps at FF). Up to
release 1.2 the published figure also held the delay of the tile port's
driving cell, 31 ps at SS, which the cluster's own tap replaces, and the
cluster kept a 26 ps offset for the tiles to make up for it. The offset is
gone. Each tap's free flops, its gated flops and the tiles' pins of a row
form a head, which delay buffers beside the tap or its one load bring into
line. The heads are balanced once behind the tree on the placement's
estimate, 20 ps before the tiles' mean, and again on the global route's
parasitics, where every head is brought to the latest. The global route
can only add delay, and the placement's estimate reads the spine's trees
up to 60 ps early against it, hence the lead.

The routed distribution is drawn below, M7 in purple and M6 in blue, with
each repeater marked in red (``make clock-picture``, on the layout of run
route_6). The delay and the edges of every repeater at SS and FF are listed
in that run's sign-off record (``runs/signoff_6.rst``, section 3).

.. image:: ../runs/img/cluster_clock_6.png
   :width: 250px

10.2 Tile tree
--------------

Inside the tile the IRF macros' read clock is taken early by up to 150 ps, as
deliberate useful skew for the operand loop, which starts at the IRF's
output. Hold on the paths out of the IRF is checked at FF. Hold into the IRF's
write pins was estimated before any layout as short by about 30 ps at FF
with the starting budgets, so up to release 1.0 the tile kept 38 ps of hold
uncertainty at the IRF's write clock in place of 8 ps. That extra
uncertainty is gone, and flat timing (run flat_4) meets hold at those pins
in every copy.

``ring_clk`` drives only ``ring_node`` and its side of the crossing in the
foot band, through a tree of its own.

10.3 Macro clock gates
----------------------

Each of the tile's eight macro clock pins is driven by a clock gate of its
own, placed inside the macro's wrapper. The kit's macro views charge 1.345
pJ on each clock edge, rising and falling, whatever ``ce_in`` or ``wen_in``
say, so a pin that is clocked on every cycle draws 2.64 mW at 983.04 MHz
and TT. The gates open only in the cycles that use the macro, as the
following table gives.

=========================== ============================== ==============================================
Macro pin                   Gate                           Enable
=========================== ============================== ==============================================
``u_bank_N.u_ram/clk``      ``u_bank_N.u_cg_ram``          the bank's ``ce_in``: a load, a store or a
                                                           register-port access to bank N in this cycle
``u_irf.u_ram_lo/wclk``,    ``u_irf.u_cg_write_lo``,       the fill write of an IRF word (``wen_in``)
``u_irf.u_ram_hi/wclk``     ``u_irf.u_cg_write_hi``
``u_irf.u_ram_lo/rclk``,    ``u_irf.u_cg_read_lo``,        the tile is not halted, or it starts at this
``u_irf.u_ram_hi/rclk``     ``u_irf.u_cg_read_hi``         edge
=========================== ============================== ==============================================

A gate passes the rising edge that follows a low phase in which its enable
was high. Every gate is forced open while the tile's reset is asserted and
whenever ``test_mode`` is 1, as the project's other gates are. In reset the
macros are therefore clocked on every cycle as before. A store or fill
write issued in the cycle in which the reset is first seen completes at the
edge that resets the flops, as in release 1.3, and ``ce_in`` and ``wen_in``
are low after it. In scan shift and in capture ``test_mode`` is 1, so the
macros see every edge, as in release 1.3, and no macro is on a scan chain.
In the first cycle after the reset ends the read gates close, because the
tile comes out of reset halted, and the bank and write gates follow their
accesses.

The read clock is gated only on a halted tile, and never on a stall. A
stall reads the same word again on purpose: a word that is filled while the
sequencer waits on it must be read again after its write (section 4.7), and
a stalled word's valid bit is judged at the edge that read it. A gate on
the stall would also put its enable on the path of the bank compare and
issue stall, whose budget (section 8.8) the gate would shorten by the read
clock's advance of 100 ps and its own delay. Both terms of the read
enable, the sequencer's run state and the registered run write, are flip
flop outputs. The latest input of that gate's enable is the tile's reset,
which the clock-gate wrapper adds and which fans out across the tile, and
it still arrives with 287 ps to spare. The read output holds its word while
the tile is halted, and nothing reads it then.

A gate's clock pin arrives one gate delay ahead of its macro's pin, so
each enable must meet the gate's setup at that earlier edge. The bank
enable is the wait decision itself, which crosses the tile from the
sequencer to the banks, so it reaches its gate about 700 ps into the cycle
(section 8.8), and the gate's clock comes about 70 ps ahead of the bank's.
Each gate is sized to ``ICGx5_ASAP7_75t_L`` and placed beside its macro's
clock pin after the tree is built. It hangs on the tree net that brings its
macro's pin to the same aim as the ungated drivers of release 1.3 did: the
registers' mean arrival, less up to 100 ps for the read clock. The gate
takes 85 to 110 ps from that net with its wire, against 65 ps for the
release 1.3 driver, so a pin that comes late is hung again by its own
measured delay. A read gate fed from the port's own net arrives about 86
ps after the port, which bounds the read clock's advance at the registers'
arrival less that figure (98 ps in run route_7). The tile's published
insertion delay is read from the tree as built.

The saving of one macro clock pin is a function of its access duty d, the
share of cycles in which its gate opens::

    P(d) = d x 2.64 mW + P_gate
    S(d) = (1 - d) x 2.64 mW - P_gate

where P_gate is the gate's own power, 0.4 to 1.3 uW in run signoff_7.

On the sign-off workload at TT (run signoff_7, the tile's copy at
``u_tile_7``) the gates open at the following duties, from the power run's
activity (``make macro-clocks``).

==================== ============= ======================================== ===========
Macro pins           Duty          Cause                                    Saving
==================== ============= ======================================== ===========
Bank clocks (4)      0.27 %        the reset alone; the workload's tile     2.63 mW each
                                   moves its data by stream loads and
                                   stores and makes no bank access
IRF write clocks (2) 0.30 %        0.03 % fill writes and the reset         2.63 mW each
IRF read clocks (2)  5.69 %        the cycles in which the tile runs, or    2.49 mW each
                                   starts, and the reset
==================== ============= ======================================== ===========

The read clocks are the exception to the rule that a macro is clocked only
in a cycle that accesses it: they run in every cycle in which the tile is
not halted, stalled or not. The reset opens every gate, 0.27 % of this
run. These figures come from the kit's views, which charge a full clock
edge on a cycle in which the macro is disabled. A compiled memory charges
far less on such a cycle, so its saving from the same gates would be
smaller.

11. Scan
========

Scan is full. Flip-flops are swapped for scan flip-flops after the floorplan,
and the chains are stitched by location after global placement. Chains never
mix clock domains. A tile holds four chains, the spine's ``clk`` logic three
and its ``ring_clk`` logic one, numbered as in the Murre-KPC Interface,
section 1.5. The chains of one domain are balanced in length. Clock gates take
``test_mode`` on their test enable, and a tile's ``scan_out`` stays tied to 0
until its chains are stitched.

At the cluster every ``scan_out`` port passes an AND with ``scan_en``, which
the flow inserts when it stitches the chains, and every tile's ``scan_in``
passes one in ``murre_cluster``. A scan output then stays at 0 in ``func``,
as the RTL has it, and no functional path starts or ends at a tile's scan
port. The paths between the ports and the far tiles are longer than the
functional budget of 510 ps allows, and in the first routed cluster the
scan inputs missed it by up to 44.9 ps.
