..
   ===========================================================================
   design_review.rst
   Murre-KPC design review findings and their coverage
   ===========================================================================

=======================
Murre-KPC Design Review
=======================

The table below lists each fault found in the plan with a failing case, its
severity, the fix that the specification now carries, and the bench run,
assertion or check that covers it. DR23 to DR28 come from the review of the
revised floorplan at the 105.30 um tile outline, which worked through the
requirements and the plan alone. DR29 to DR34 come from the review of the
repeated clock trunk of release 1.3, which worked through the requirements
and the plan alone. It found the row taps' equal chains, the split
heights, the foot chain's clearance of the keep-out, the tiles' 13.5 um
pins and the slew along the chain right. That review recomputed the outlines and
their rounding, the pin pitches, the macro places, the M7 strap set, the
channel widths, the row stages' reach, the sample latency and the clock
branch lengths, and found them right.

==== ==================================== ======== ==================================== ==========================
ID   Failing case                         Severity Fix, or reason for none              Covered by
==== ==================================== ======== ==================================== ==========================
DR1  All tiles switch mid-stream from one serious  The IRF is used as two halves of 32  ``workload`` (all tiles
     48-word kernel to another. With one           words. A block is at most 32 words   switch mid-stream, a
     64-word IRF only 16 words fit beside          and is prefetched into the idle      33-word block is refused)
     the running kernel, the tiles wait            half, so a switch is a branch. The
     for the refill and stop draining              sample buffers cover the credit loop
     their buffers, and ``s_axis_tready``          and the longest normal stall.
     stays low for 200 cycles or more.
DR2  A load of bank 2 is in flight when   serious  A wait holds issue only, and loads   ``conflicts``
     the next word has both slots on bank          and multiplies in flight advance. A
     2. Holding the whole tile loses the           two-cycle word does slot 0's access
     load data at the load register, and           in the first cycle and the rest in
     letting a later word see a value              the second, each effect once. A word
     that depends on the conflict makes            waits for registers with a result
     results depend on timing.                     pending.
DR3  The tile waits on IRF word k while   serious  A word executes only if its valid    ``fill_race``, tile
     the fill writes k and sets its valid          bit was set at the edge that read    fill-read assertion,
     bit at the edge that reads k. The             it, so it executes one cycle later   ``check-fourstate``
     old contents of k are executed.               from a fresh read. A prefetch into
                                                   the running half is refused.
DR4  ``rst_n`` falls after a tile's burst serious  The AXI side is reset by             ``rst_core``
     was accepted, and after release the           ``m_axi_aresetn`` alone. During
     same ID is issued again. The stale            ``rst_n`` a pending AR completes, R
     burst fills the IRF and closes the            beats are dropped and counted until
     new block, and ``m_axi_arvalid``              every burst has ended, and no AR is
     falls before its handshake. A block           issued for an ID with a burst
     is at most 32 words here, so the              outstanding.
     case drops the reset after 10 of 32
     beats.
DR5  ``rst_n`` is held low for 1 ms while serious  A ready flag from the core side, 0   ``rst_ring`` (``rst_n``
     a ring write arrives. The core side           in reset, is synchronized into       edges swept across a
     performs the stale write on freshly           ``ring_clk``. The node starts a      ``ring_clk`` period around
     reset logic after release and                 request only while it sees the flag  a ring write)
     answers OK.                                   at 1 and answers with an error
                                                   otherwise. After reset the core side
                                                   waits for the request line to fall.
DR6  A clock gate whose enable decodes    serious  The clock gate wrapper is forced     ``check-fourstate`` (all
     the IRF word stays closed during              open while its domain is in reset,   X, minimum reset),
     reset, so the flops behind it keep            and the minimum reset length is      ``fill_race`` in the
     their power-up value and                      specified.                           simulator
     ``north_out_valid`` is unknown after
     reset.
DR7  The operand loop at SS with the SRAM serious  ORF read and forwarding form one mux run place_1 (placed tile
     derate adds up to 917 to 992 ps               level, the result select is merged   at SS through each slot's
     against about 940 ps, and only with           into the ORF write, and the slots    ORF, SLVT share),
     every cell SLVT.                              lie side by side at the IRF outputs. run flat_2 (all eight
                                                   The IRF read clock is early by up to placements)
                                                   150 ps, with hold out of the IRF
                                                   checked at FF.
DR8  Both slots load bank 2 while slot    serious  The bank is addressed with the       ``conflicts`` (a conflict
     1's pointer wraps. Add, wrap, bank            address register as it stands, and   during a wrap), run
     compare, arbitration and crossbar to          the post-increment and wrap update   place_1 (bank and IRF
     the bank pins take about 1,047 ps,            only the register. Both paths come   address pins at SS)
     and the wait path to the IRF read             to about 520 ps.
     address as much.
DR9  A clock trunk up the spine with a    serious  The tree splits at mid-height into   run flat_2 (clock arrival
     tap at each row gives 150 to 200 ps           equal, equally buffered branches to  table, 77.8 ps at SS)
     between the lowest and highest row            each pair of rows and then to each
     at SS, before the tile's own skew.            row. Skew is shared as 40 ps in the
                                                   tile, 30 ps between row taps and 30
                                                   ps in the spine.
DR10 The tile's IR check is fed along all serious  The cluster's M7 straps are          run signoff_2 (tile IR at
     its M6 pins and the cluster's stops           symmetric about each tile's centre   the M7 feed points, R0 and
     at the tile's pins, so the drop from          and run over both bank stacks and    MY, and cluster IR at
     the M7 landing points along the               the IRF. The tile's IR check is fed  1.10%)
     tile's M6 to a bank stack (about 2%)          only at the M6 points under them.
     falls in neither.
DR11 An AXI error response had no defined minor    The half is marked in error, and a   ``errors`` (a branch
     outcome.                                      word at the PC that is not valid in  into the block and an
                                                   it halts the tile with               error beat after the
                                                   STATUS.fetch_error, also while the   branch)
                                                   tile already waits for it.
DR12 No room was left north of the top    minor    A 6 um band runs along the north     ``errors`` (column-end
     row for the column-end ties, and a            edge. The ties hold valid and ready  sends and STATUS)
     send past a column end was                    at 0, so such a send is never taken,
     undefined.                                    and STATUS shows the blocked output.
DR13 A single scan port pair cannot carry minor    ``scan_in`` and ``scan_out`` are     ``check-scan-shift`` (tile
     separate chains for ``clk`` and               vectors of 36 chains, each within    chains), planned: cluster
     ``ring_clk``.                                 one domain.                          chains
DR14 The 10% derate on the typical-only   minor    No slow-corner SRAM view exists, so  none
     SRAM views is smaller than the                no better figure can be used. Paths
     cells' slowdown from typical to SS            through the macros are marked as
     (47% on a flip-flop's                         estimates.
     clock-to-output).
DR15 The ring node is busy for several    minor    The spacing that the ring master     ``rst_ring`` (busy
     ring cycles on each request.                  must keep is specified, and a        refusal)
                                                   request to a busy node gets an error
                                                   response.
DR16 With 24% growth from the tree and    minor    The outline is stated at RTL freeze  run signoff_2 (58.3%
     repair, tile utilization reaches              from the measured area and taken by  measured), planned:
     about 55%.                                    the next layout pass.                outline of plan 8.1
DR17 The tile's starting port budgets had minor    Budgets start with a minimum of 0,   run flat_2 (hold at FF in
     no minimum, and hold into the IRF             and the tile keeps extra hold margin all eight placements)
     write pins at FF is short by about            at the IRF write pins for flat
     30 ps.                                        timing.
DR18 With synchronous resets, the port    minor    The edge at which each reset takes   ``rst_core``, ``rst_axi``,
     handshakes stay active for the                effect at each port is specified.    ``rst_ring``
     synchronizer's cycles after a reset
     is asserted.
DR19 W0 loads XRF0 entry 3, landing at    serious  The scoreboard records the edge at   ``conflicts``
     the end of cycle 2. W1 writes XRF0            which each load in flight will use
     entry 5 from ALU slot 0 and is                its XRF's write port, and a word
     pushed by a bank conflict from cycle          waits, before any of its effects, if
     1 to cycle 2, so both need XRF0's             its ALU write would need that port
     only write port at one edge.                  at the same edge. Multiplies write
                                                   only ORF entries, which have a port
                                                   for each source.
DR20 A word loads one of its own ALU      serious  Every wait is resolved before slot   ``conflicts``, ``random``
     operands in slot 0 and meets a bank           0's access. In a two-cycle word the
     conflict. If the load's pending mark          ALUs, multiplies, sequencer and slot
     held the second cycle, the ALU would          1 act in the second cycle, a mark
     read the loaded value, while the              set by the word's own slot 0 does
     same word without a conflict reads            not hold it, and every read sees the
     the old one.                                  state before the word.
DR21 ``s_axis_tready`` is a register,     serious  ``s_axis_tready`` is 1 only while    ``stream_backpressure``,
     fixed before the offered word's               every tile's buffer has an entry     ``workload``
     ``tdest`` is seen. A ready that               that no accepted word has claimed,
     followed the addressed tile's credit          so any word accepted next has room.
     could accept a word for a tile with           That reserve entry is part of each
     no room.                                      buffer's depth.
DR22 ``m_axi_aresetn`` alone clears the   serious  When the AXI reset takes effect,     ``rst_axi``
     bursts outstanding, and a tile whose          every requested or partly filled
     block was requested or partly filled          block ends with an error to its
     waits for its code for ever.                  tile. The tile marks the half in
                                                   error, a branch into it halts with
                                                   STATUS.fetch_error, and the tile can
                                                   fetch again. Requests made during
                                                   the AXI reset are issued after
                                                   release.
DR23 At the 105.30 um outline the last    minor    Section 8.8 budgets the up-bus by    run signoff_3 (cluster
     up-bus stage at y = 255.6 um feeds            its hops, three of 78.5 um and the   setup at SS), run flat_3
     every row buffer over a 334 um net,           last of 167 um up and down, and
     167 um to row 3, while the budget             gives the last its own estimate of
     gave each stage 106 um and 220 ps.            about 350 ps, with 590 ps to spare.
DR24 The foot's clock tap is fed from the minor    Section 10 now states the foot's     run signoff_3 (hold at
     split at mid-height through 238 um            wire (238 um against 167 um) and     FF), run flat_3 (foot and
     of wire, the rows' taps through 167           that its flops are balanced at SS.   rows at FF)
     um, so the plan's claim of equal              The foot's branch has a buffer of
     wire is false and the foot can fall           its own at the split, so its long
     behind the rows at FF.                        wire no longer loads the lower
                                                   branch.
DR25 The M7 pairs stand at the same       minor    Section 9.3 states that the nets     run signoff_3 (tile IR at
     places over R0 and MY tiles, but              change sides over the MY tiles, and  the R0 and the MY points)
     within a pair VDD and VSS change              the tile's IR drop is analysed at
     sides over the mirrored tile, so the          both sets of points, which the
     two orientations are not fed at the           feed-point script writes from the
     same points.                                  layout.
DR26 Tile origins at y = 36 + 111.3 r lie minor    The floorplan puts each tile on the  ``check-floorplan``
     off the M4 and M6 track grids by up           cluster's routing grid, and section  (macros, channels), run
     to 44 nm, differently in each row,            9.2 gives the placed corners (row    route_3 (no routing
     so the tile's pins miss the                   pitches of 111.168 and 111.36 um,    violation)
     cluster's tracks.                             gaps of 5.868 to 6.06 um).
DR27 The core reset's fan-out register in minor    Section 8.8 lists the reset's        run signoff_3 (cluster
     the foot band reaches the rows'               fan-out with its estimate of about   setup at SS)
     reset registers over about 387 um in          800 ps. No RTL change, since the
     one cycle, and no budget named it.            path is timed at sign-off.
DR28 The utilization band of the outline  minor    Section 8.1 gives 51.4% to 52.5%,    ``check-floorplan-final``
     was misstated (3,600 um2 gives                and section 1.2 states the           and its failure case
     51.4%, not 51.5%), and the plan gave          tolerance of one point on the
     no tolerance for the 52% target.              routed tile.
DR29 The foot's chain carries 365 um of   serious  Section 10 gives the measured leads  run signoff_6 (port
     wire against the rows' 418 um, so by          (47 ps at SS, 34 ps at FF) and the   register skew 15.6 ps at
     the plan's stage formula its tap              result of balancing at SS: the port  SS, 13.9 ps at FF)
     leads the rows by about 11 ps, not            registers' mean equals the spine's
     the 47 ps stated, and delay cells             within 0.1 ps at SS and at FF.
     that fill a wire-delay gap at SS
     shrink at FF, leaving the foot up to
     20 ps early there.
DR30 Balanced to the tiles, the foot's    serious  None needed. Port budgets count from run signoff_6 (setup at SS
     port registers are clocked about 358          the port registers' mean clock       +58.0 ps over every path)
     ps after the ``clk`` pin, which               arrival, which section 7.1 now
     would leave an AXI output about 100           states, so the insertion delay takes
     ps if its 510 ps counted from the             nothing from them.
     pin.
DR31 The tree stage aims 20 ps before the minor    None. In the measured run the lead   run route_6 (heads of 417
     tiles, while the placement's                  kept every spine head from passing   to 443 ps on the global
     estimate reads the spine's trees up           the tiles on the global route, where route)
     to 60 ps early, so a head can still           the tiles were the latest head.
     land 40 ps after the tiles on the
     global route.
DR32 The stage-length figures were off:   minor    Section 10 now gives 12% and the     run signoff_6 (stage
     84 um takes 12.3% more per micron             measured correlation of each trunk   table)
     than the best, not 11%, and the               repeater in place of the scaling
     quoted differences at 55, 111 and             claim.
     221 um do not grow as L squared.
DR33 Section 10 moved every port register minor    Section 10 now moves only the port   run route_6 (64 registers
     to the top of the foot band, while            registers that the placer leaves     moved, up-bus stage 0 at
     section 8.8 places the up-bus's               above the band, and the up-bus's     20 um)
     first stage, a port register, at y =          first stage stays at 20 um.
     20 um.
DR34 The foot's odd repeaters share one   minor    Section 10 states that they are      run route_6 (legal
     point and its even ones another, so           placed at two points and legalized   placement, no routing
     as written they stand on each other.          side by side.                        violation)
DR35 With 70 ps allowed for a macro clock serious  The gate is placed first and hung    run route_7 (every macro
     gate, each bank gate was hung on a            with 85 ps; a pin that still comes   pin within its band, read
     tree net at 78.8 ps and its pin came          late is hung again by its own        clock 97 to 99 ps ahead)
     17 ps late, past the trim's band,             measured delay, and the read clock's
     which can only add delay, so the              advance follows the registers'
     tree stage stopped; the ICGx5 takes           arrival as it moves.
     55 ps against the old driver's 34
     ps.
DR36 The bank enable is the wait decision minor    Section 10.3 and the table of        run signoff_7 (gate
     itself and crosses the tile to the            section 8.8 give the figure and its  enables +92.3 ps at SS)
     banks, so it reaches its gate about           margin.
     700 ps into the cycle, not at the
     520 ps that section 10.3 gave.
DR37 The read gates' enable is latest     minor    Section 10.3 names the reset term as run signoff_7 (read gate
     through the reset term that the               the latest input.                    enables +286.6 ps)
     clock-gate wrapper ORs in, not
     through the run state.
DR38 A store or fill write issued in the  minor    Section 10.3 states the case.        none; behaviour unchanged
     cycle in which the tile's reset is            Release 1.3 behaves the same.        from 1.3
     first seen still completes at the
     edge that resets the flops, so
     ``ce_in`` and ``wen_in`` are not low
     through the whole reset, against
     section 10.3.
DR39 The locked bench accesses no gated   serious  Listed as a weakness of the bench    ``make macro-clocks`` and
     macro in the first cycle after any            for the next job that may change it. ``make macro-clocks-
     reset ends, except the IRF read               The macro clock check catches a gate fails``
     after ``ring_rst_n``, never touches           that stays open.
     a bank in a reset test, and cannot
     fail on a gate that stays open.
DR40 Before the tree, only the read gates minor    Planned: the bank and write gates'   run signoff_7 (gate
     carry their planned advance, so               clock pins take minus the gate delay enables +92.3 ps)
     placement and repair time the bank            as ideal latency too. The routed
     and write gates' enables about 70 ps          tile keeps 92 ps on those enables.
     looser than the built tree gives.
==== ==================================== ======== ==================================== ==========================

Entries marked planned name a script or run that has not been built yet.
Bench runs are named as in ``designs/murre_cluster.json``, own checks by
their make targets, and runs by their records in ``runs/``.
