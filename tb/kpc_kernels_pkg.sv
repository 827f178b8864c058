// ============================================================================
// kpc_kernels_pkg.sv
// Directed and random kernels for the cluster testbench
// ============================================================================

package kpc_kernels_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import kpc_asm_pkg::*;
  import kpc_model_pkg::*;

  // ==========================================================================
  // Address register set-up, written through the ring before a start
  // ==========================================================================

  typedef struct {
    int slot;
    int ar;
    int cur;
    int stride;
    int start;
    int limit;
  } ar_setup_t;

  function automatic ar_setup_t ar_config(int slot, int ar, int cur, int stride, int start, int limit);
    ar_setup_t a;
    a.slot   = slot;
    a.ar     = ar;
    a.cur    = cur;
    a.stride = stride;
    a.start  = start;
    a.limit  = limit;
    return a;
  endfunction

  // ==========================================================================
  // Common pieces
  // ==========================================================================

  function automatic logic [35:0] pass_imm(logic [3:0] dst, int value);
    return alu(OP_PASS, SRC_IMM, SRC_IMM, dst, value);
  endfunction

  function automatic logic [35:0] pass_xrf(int value, logic [5:0] xwa);
    return alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, value, 6'd0, xwa);
  endfunction

  // Fills DMEM from lo upwards with 2 x count words through AR3 of both slots.
  // AR3 must step by 2 from lo (slot 0) and lo + 1 (slot 1).
  function automatic void dmem_fill(ref word_t w[$], input int count, int seed0, int seed1);
    w.push_back(iw(setlc(0, count - 1), pass_imm(DST_NONE, seed0), pass_imm(DST_NONE, seed1)));
    w.push_back(iw(seq(SQ_LOOP0, w.size()),
                   alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 37),
                   alu(OP_ADD, SRC_FWD1, SRC_FWD0),
                   st(3, 1, SD_FWD), st(3, 1, SD_FWD)));
  endfunction

  function automatic void fill_setup(ref ar_setup_t a[$], input int lo, int count);
    a.push_back(ar_config(0, 3, lo, 2, lo, lo + 2 * (count - 1)));
    a.push_back(ar_config(1, 3, lo + 1, 2, lo + 1, lo + 1 + 2 * (count - 1)));
  endfunction

  // ==========================================================================
  // Stream kernels
  // ==========================================================================

  // Half 0 of the workload: prefetch of the next kernel, then count words
  function automatic void workload_first(ref word_t w[$], input int count, int c0, int c1);
    w.delete();
    w.push_back(iw(seq(SQ_PREFETCH, 0, 1), pass_imm(dst_b(0), c0), pass_imm(dst_b(0), c1)));
    w.push_back(iw(setlc(0, count - 1), pass_imm(DST_XI0, 0), pass_imm(dst_b(1), c1 ^ 5)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, lds(1, dst_a(0)), lds(0, dst_a(0))));
    w.push_back(iw(SEQ_NEXT,
                   alu(OP_ADD, SRC_ORF0, SRC_ORF0, DST_XRF, 0, 6'd0, xind(0, 1)),
                   alu(OP_ADD16, SRC_ORF0, SRC_ORF0)));
    w.push_back(iw(seq(SQ_LOOP0, 2), ALU_NOP, alu(OP_MULU, SRC_ORF0, SRC_ORF1, dst_a(2)),
                   sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(iw(seq(SQ_JUMP, 32)));
  endfunction

  // Half 1 of the workload, the same loop length and latency
  function automatic void workload_second(ref word_t w[$], input int count, int c0, int c1);
    w.delete();
    w.push_back(iw(setlc(0, count - 1), pass_imm(dst_b(2), c0), pass_imm(dst_b(2), c1)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, lds(1, dst_a(1)), lds(0, dst_a(1))));
    w.push_back(iw(SEQ_NEXT,
                   alu(OP_SUB16, SRC_ORF1, SRC_ORF2, DST_XRF, 0, 6'd0, xind(0, 1)),
                   alu(OP_XOR, SRC_ORF1, SRC_ORF2)));
    w.push_back(iw(seq(SQ_LOOP0, 33), ALU_NOP, alu(OP_MUL, SRC_ORF1, SRC_ORF2, dst_a(3)),
                   sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(iw(seq(SQ_HALT)));
  endfunction

  // Reads count words, writes one word for each, then halts
  function automatic void stream_echo(ref word_t w[$], input int base, int count, int c0, int c1);
    w.delete();
    w.push_back(iw(setlc(0, count - 1), pass_imm(dst_b(0), c0), pass_imm(dst_b(0), c1)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, lds(1, dst_a(0)), lds(0, dst_a(0))));
    w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF0, SRC_ORF0), alu(OP_SUB, SRC_ORF0, SRC_ORF0)));
    w.push_back(iw(seq(SQ_LOOP0, base + 1), ALU_NOP, ALU_NOP, sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(iw(seq(SQ_HALT)));
  endfunction

  // ==========================================================================
  // Bank conflicts
  // ==========================================================================

  // Loads followed by same-bank pairs, with multiplies in flight and post-increment
  function automatic void conflict_pairs(ref word_t w[$], ref ar_setup_t a[$]);
    int top;
    w.delete();
    a.delete();
    fill_setup(a, 0, 32);
    a.push_back(ar_config(0, 0, 2, 4, 2, 30));
    a.push_back(ar_config(1, 0, 34, 4, 34, 62));
    a.push_back(ar_config(0, 1, 6, 8, 6, 54));
    a.push_back(ar_config(1, 1, 1, 4, 1, 61));
    dmem_fill(w, 32, 11, -3);
    w.push_back(iw(SEQ_NEXT, pass_imm(dst_a(1), 3), pass_imm(dst_a(1), -7)));
    w.push_back(iw(setlc(1, 5), pass_imm(dst_b(1), 100), pass_imm(dst_b(1), 55)));
    top = w.size();
    // load, then a pair on bank 2 while a multiply is in flight
    w.push_back(iw(SEQ_NEXT, alu(OP_MUL, SRC_ORF1, SRC_ORF1, dst_a(3)), ALU_NOP,
                   ld(0, 1, dst_a(0)), LS_NONE));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, alu(OP_MULU, SRC_ORF1, SRC_ORF1, dst_b(3)),
                   ld(0, 1, dst_b(0)), ld(0, 1, dst_a(0))));
    w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF0, SRC_ORF0), alu(OP_ADD, SRC_ORF0, SRC_ORF3)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, sts(0, SD_FWD), sts(1, SD_FWD)));
    // load, then a store and a load on bank 2, the multiply result read while the pair waits
    w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF3, SRC_IMM, dst_b(2), 9), ALU_NOP,
                   ld(0, 1, dst_a(2)), LS_NONE));
    w.push_back(iw(SEQ_NEXT, alu(OP_MUL, SRC_ORF2, SRC_ORF2, dst_b(3)), ALU_NOP,
                   st(0, 1, SD_FWD), ld(0, 1, dst_a(2))));
    w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF2, SRC_ORF3), alu(OP_XOR, SRC_ORF2, SRC_ORF3)));
    // two stores on one bank, then loads on two banks
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, st(0, 1, SD_OTHER), st(0, 1, SD_FWD)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(1, 1, dst_a(1)), ld(1, 1, dst_b(2))));
    w.push_back(iw(SEQ_NEXT, alu(OP_SUB, SRC_ORF1, SRC_FWD1), alu(OP_ADD16, SRC_ORF0, SRC_ORF2),
                   sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(iw(seq(SQ_LOOP1, top), ALU_NOP, ALU_NOP, sts(0, SD_OTHER), sts(1, SD_OTHER)));
    w.push_back(iw(seq(SQ_HALT)));
  endfunction

  // One computation whose slot 1 data lies in the bank of slot 0 (offset 0)
  // or in the next bank (offset 1). Slot 1 wraps every six loads.
  function automatic void conflict_sum(ref word_t w[$], ref ar_setup_t a[$], input int offset);
    w.delete();
    a.delete();
    fill_setup(a, 0, 32);
    w.push_back(iw(seq(SQ_NEXT)));
    dmem_fill(w, 32, 21, 5);
    // second fill of slot 1's region, with the same values wherever it lies
    a.push_back(ar_config(0, 2, 128 + offset, 2, 128 + offset, 128 + offset + 62));
    a.push_back(ar_config(1, 2, 129 + offset, 2, 129 + offset, 129 + offset + 62));
    w.push_back(iw(setlc(0, 31), pass_imm(DST_NONE, 77), pass_imm(DST_NONE, -20)));
    w.push_back(iw(seq(SQ_LOOP0, w.size()),
                   alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 37),
                   alu(OP_ADD, SRC_FWD1, SRC_FWD0),
                   st(2, 1, SD_FWD), st(2, 1, SD_FWD)));
    a.push_back(ar_config(0, 0, 2, 4, 2, 62));
    a.push_back(ar_config(1, 0, 130 + offset, 4, 130 + offset, 150 + offset));
    w.push_back(iw(setlc(0, 23), pass_imm(DST_NONE, 1), pass_imm(DST_NONE, 2)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(0, 1, dst_a(0)), ld(0, 1, dst_a(0))));
    w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF0, SRC_FWD0), alu(OP_XOR, SRC_ORF0, SRC_FWD1)));
    w.push_back(iw(seq(SQ_LOOP0, w.size() - 2), alu(OP_MULU, SRC_FWD0, SRC_FWD1, dst_b(1)),
                   alu(OP_MUL, SRC_FWD1, SRC_FWD0, dst_b(1)), sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(iw(seq(SQ_HALT), ALU_NOP, ALU_NOP, LS_NONE, LS_NONE));
  endfunction

  // A load lands on an XRF in the cycle in which a later word's ALU writes
  // another entry of it. Both results must be written.
  function automatic void xrf_port(ref word_t w[$], ref ar_setup_t a[$]);
    w.delete();
    a.delete();
    fill_setup(a, 0, 32);
    a.push_back(ar_config(0, 0, 5, 1, 0, 63));
    a.push_back(ar_config(0, 1, 8, 4, 8, 60));
    a.push_back(ar_config(1, 1, 12, 4, 12, 60));
    a.push_back(ar_config(1, 0, 21, 1, 0, 63));
    dmem_fill(w, 32, 3, 99);
    w.push_back(iw(SEQ_NEXT, pass_imm(DST_XI0, 4), pass_imm(DST_XI0, 6)));
    // ALU write in the second cycle of a conflicted word meets the landing load
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(0, 1, DST_XRF, 3), LS_NONE));
    w.push_back(iw(SEQ_NEXT, pass_xrf(77, xdir(5)), ALU_NOP,
                   ld(1, 1, dst_a(0)), ld(1, 1, dst_a(0))));
    // ALU write two cycles after the load, in a plain word
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(0, 1, DST_XRF, 6), LS_NONE));
    w.push_back(iw());
    w.push_back(iw(SEQ_NEXT, alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, 11, 6'd0, xdir(7))));
    // same entry: the later ALU write wins
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(0, 1, DST_XRF, 1), LS_NONE));
    w.push_back(iw(SEQ_NEXT, alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, 12, 6'd0, xdir(1))));
    // same entry in one word: the load wins, also through an index
    w.push_back(iw(SEQ_NEXT, alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, 13, 6'd0, xdir(2)), ALU_NOP,
                   ld(0, 1, DST_XRF, 2), LS_NONE));
    w.push_back(iw(SEQ_NEXT, alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, 14, 6'd0, xind(0, 1)), ALU_NOP,
                   ld(0, 1, DST_XRF, 4), LS_NONE));
    // slot 1: load to its XRF, ALU writes of another entry right behind
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, LS_NONE, ld(0, 1, DST_XRF, 2)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, 15, 6'd0, xind(0, 1))));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, 16, 6'd0, xind(0, 1)),
                   ld(1, 1, dst_b(0)), ld(1, 1, dst_b(0))));
    // entries back through XR and the stream
    w.push_back(iw(SEQ_NEXT, xread(xdir(3)), xread(xdir(2))));
    w.push_back(iw(SEQ_NEXT, xread(xdir(5)), xread(xdir(6)), sts(0, SD_XR), sts(1, SD_XR)));
    w.push_back(iw(SEQ_NEXT, xread(xdir(7)), xread(xdir(7)), sts(0, SD_XR), sts(1, SD_XR)));
    w.push_back(iw(SEQ_NEXT, xread(xdir(1)), ALU_NOP, sts(0, SD_XR), sts(1, SD_XR)));
    w.push_back(iw(seq(SQ_HALT), ALU_NOP, ALU_NOP, sts(0, SD_XR), sts(1, SD_XR)));
  endfunction

  // In a two-cycle word the ALUs and slot 1 see the state before the word,
  // whatever slot 0's access does.
  function automatic void old_values(ref word_t w[$], ref ar_setup_t a[$]);
    w.delete();
    a.delete();
    fill_setup(a, 0, 64);
    a.push_back(ar_config(0, 0, 2, 4, 2, 62));
    a.push_back(ar_config(1, 0, 66, 4, 66, 126));
    dmem_fill(w, 64, -9, 44);
    w.push_back(iw(SEQ_NEXT, pass_imm(dst_a(0), 5), pass_xrf(19, xdir(1))));
    w.push_back(iw(SEQ_NEXT, pass_xrf(23, xdir(2)), xread(xdir(1))));
    w.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 100), pass_xrf(-31, xdir(1))));
    // ALU 0 reads A0 that slot 0 loads; slot 1 stores FWD0 that ALU 0 writes
    w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF0, SRC_IMM, dst_b(1), 1), pass_imm(DST_NONE, 9),
                   ld(0, 1, dst_a(0)), st(0, 1, SD_OTHER)));
    w.push_back(iw(SEQ_NEXT, alu(OP_PASS, SRC_ORF0), alu(OP_PASS, SRC_FWD0),
                   sts(0, SD_FWD), sts(1, SD_FWD)));
    // XR0 takes the old XRF entry that slot 0 loads
    w.push_back(iw(SEQ_NEXT, xread(xdir(2)), ALU_NOP, ld(0, 1, DST_XRF, 2), ld(0, 1, dst_a(1))));
    // slot 1 stores XR1 while ALU 1 reads a new value into it
    w.push_back(iw(SEQ_NEXT, ALU_NOP, xread(xdir(1)), ld(0, 1, dst_a(2)), st(0, 1, SD_XR)));
    // slot 1 stores FWD1 while ALU 1 writes it
    w.push_back(iw(SEQ_NEXT, ALU_NOP, alu(OP_ADD, SRC_FWD1, SRC_IMM, DST_NONE, 3),
                   ld(0, 1, dst_a(3)), st(0, 1, SD_FWD)));
    // load and ALU write one entry in a two-cycle word: the load is kept
    w.push_back(iw(SEQ_NEXT, pass_imm(dst_b(3), 66), ALU_NOP, ld(0, 1, dst_b(3)), ld(0, 1, dst_b(2))));
    // the stored words come back through slot 1
    a.push_back(ar_config(1, 1, 66, 4, 66, 126));
    for (int i = 0; i < 4; i++)
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, LS_NONE, ld(1, 1, dst_a(i))));
    w.push_back(iw(SEQ_NEXT, xread(xdir(2)), xread(xdir(1)), sts(0, SD_XR), sts(1, SD_XR)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, sts(0, SD_XR), sts(1, SD_XR)));
    w.push_back(iw(seq(SQ_HALT)));
  endfunction

  // Order of the two accesses of one word, and CUR write against post-increment
  function automatic void access_order(ref word_t w[$], ref ar_setup_t a[$]);
    w.delete();
    a.delete();
    fill_setup(a, 0, 32);
    a.push_back(ar_config(0, 0, 40, 0, 40, 40));
    a.push_back(ar_config(1, 0, 40, 0, 40, 40));
    a.push_back(ar_config(0, 1, 10, 3, 10, 19));
    a.push_back(ar_config(0, 2, 30, 5, 20, 30));
    a.push_back(ar_config(1, 2, 1, -2 & 10'h3FF, 1001, 1017));
    a.push_back(ar_config(1, 1, 0, 1, 0, 1023));
    dmem_fill(w, 32, 7, 8);
    w.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 51), pass_imm(DST_NONE, 52)));
    // slot 1 loads what slot 0 stores
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, st(0, 0, SD_FWD), ld(0, 0, dst_a(0))));
    // slot 0 loads the value before slot 1's store
    w.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 61), pass_imm(DST_NONE, 62),
                   ld(0, 0, dst_a(1)), st(0, 0, SD_FWD)));
    // both store: slot 1 last
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, st(0, 0, SD_FWD), st(0, 0, SD_OTHER)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(0, 0, dst_a(2)), LS_NONE));
    // ALU write of CUR wins over the post-increment
    w.push_back(iw(SEQ_NEXT, pass_imm(dst_cur(1), 19), ALU_NOP, ld(1, 1, dst_b(0)), LS_NONE));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(1, 1, dst_b(1)), LS_NONE));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(1, 1, dst_b(2)), LS_NONE));
    // wrap at LIMIT, and a negative stride through address 0
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(2, 1, dst_b(3)), st(2, 1, SD_OTHER)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(2, 1, dst_a(3)), st(2, 1, SD_OTHER)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ld(2, 1, DST_NONE), st(2, 1, SD_OTHER)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, pass_imm(dst_cur(1), 5), LS_NONE, ld(1, 1, dst_a(1))));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, LS_NONE, ld(1, 1, dst_a(2))));
    w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF1, SRC_ORF0), alu(OP_ADD, SRC_ORF0, SRC_FWD0)));
    w.push_back(iw(SEQ_NEXT, alu(OP_SUB, SRC_ORF2, SRC_ORF1), alu(OP_XOR, SRC_ORF1, SRC_FWD1),
                   sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(iw(seq(SQ_HALT), alu(OP_ADD, SRC_ORF3, SRC_ORF3), alu(OP_ADD, SRC_ORF2, SRC_FWD0),
                   sts(0, SD_FWD), sts(1, SD_FWD)));
  endfunction

  // ==========================================================================
  // Link bursts
  // ==========================================================================

  localparam int BURST_DELAY = 60;

  // Every tile sends four words to each neighbour, waits so that the words
  // fill the neighbour's input and its own output queue, reads four from
  // each into its A entries and pushes their sum. Ends with the HALT word.
  function automatic void link_burst(ref word_t w[$], input int row, int salt);
    bit north = row < 3;
    bit south = row > 0;
    int d     = north ? NORTH : SOUTH;
    int self;

    // Four words each way, FWD changing every word
    if (north && south) begin
      for (int i = 0; i < 4; i++)
        w.push_back(iw((i == 3) ? setlc(1, BURST_DELAY) : SEQ_NEXT,
                       alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 7 + salt),
                       alu(OP_ADD, SRC_FWD1, SRC_IMM, DST_NONE, -11 - i),
                       stl(NORTH, SD_FWD), stl(SOUTH, SD_FWD)));
    end else begin
      for (int i = 0; i < 2; i++)
        w.push_back(iw((i == 1) ? setlc(1, BURST_DELAY) : SEQ_NEXT,
                       alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 13 + salt),
                       alu(OP_XOR, SRC_FWD1, SRC_IMM, DST_NONE, 21 + i),
                       stl(d, SD_FWD), stl(d, SD_FWD)));
    end
    self = w.size();
    w.push_back(iw(seq(SQ_LOOP1, self)));

    // North words into slot 0 and south words into slot 1, or, at a column
    // end, slot 0 and slot 1 in turn
    if (north && south) begin
      for (int i = 0; i < 4; i++)
        w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(NORTH, dst_a(i)), ldl(SOUTH, dst_a(i))));
    end else begin
      for (int i = 0; i < 2; i++)
        w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(d, dst_a(i)), ldl(d, dst_a(i))));
    end
    for (int i = 0; i < ((north && south) ? 4 : 2); i++)
      w.push_back(iw(SEQ_NEXT, alu(OP_ADD, 3'(i), SRC_FWD0), alu(OP_ADD, 3'(i), SRC_FWD1)));
    w.push_back(iw(seq(SQ_HALT), ALU_NOP, ALU_NOP, sts(0, SD_FWD), sts(1, SD_FWD)));
  endfunction

  // ==========================================================================
  // Output bursts and multiplies in flight
  // ==========================================================================

  // Pushes count words from FWD, counted by LC1
  function automatic void output_burst(ref word_t w[$], input int count, int salt);
    w.delete();
    w.push_back(iw(setlc(1, count - 1), pass_imm(DST_NONE, 16 * salt + 1), pass_imm(DST_NONE, 16 * salt + 2)));
    w.push_back(iw(seq(SQ_LOOP1, 1), alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 3),
                   alu(OP_ADD, SRC_FWD1, SRC_IMM, DST_NONE, 5 + salt), sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(iw(seq(SQ_HALT)));
  endfunction

  // An endless loop in which one slot counts in its ORF A0 and FWD, and the
  // other multiplies the count before each word by 1 into its B1, B2 and B3
  // in turn. No word waits, so the B entries trail the count by exactly the
  // multiply latency.
  function automatic void multiply_loop(ref word_t w[$], input int slot);
    logic [35:0] count = alu(OP_ADD, SRC_ORF0, SRC_IMM, dst_a(0), 1);
    w.delete();
    if (slot == 0)
      w.push_back(iw(SEQ_NEXT, pass_imm(dst_b(0), 1), pass_imm(dst_a(0), 0)));
    else
      w.push_back(iw(SEQ_NEXT, pass_imm(dst_a(0), 0), pass_imm(dst_b(0), 1)));
    for (int e = 1; e < 4; e++) begin
      logic [35:0] product = alu(OP_MUL, (slot == 0) ? SRC_FWD1 : SRC_FWD0, SRC_ORF0, dst_b(e));
      w.push_back(iw((e == 3) ? seq(SQ_JUMP, 1) : SEQ_NEXT,
                     (slot == 0) ? product : count, (slot == 0) ? count : product));
    end
  endfunction

  // ==========================================================================
  // Tile sweep
  // ==========================================================================

  // Address register set-up of the sweep. Limits are spread over all ten
  // bits. A limit with bit 7 clear gets a start that differs from it only
  // in bit 7. CUR starts one stride before the limit.
  function automatic ar_setup_t sweep_ar(int k, int slot, int ar);
    int limit  = (137 + 211 * ar + 67 * slot + 29 * k) % 1024;
    int stride = (ar % 2 == 0) ? 3 + ar + slot : -(2 + ar + k % 3);
    int start  = ((limit & 128) != 0) ? (limit + 301 + 13 * ar) % 1024 : (limit | 128);
    return ar_config(slot, ar, (limit - stride) & 1023, stride & 1023, start, limit);
  endfunction

  // Tile 0 sweeps every address register, the others two in each slot,
  // in turn
  function automatic bit sweep_tests_ar(int k, int ar);
    return k == 0 || (ar - k) % 4 == 0 || (ar - k - 1) % 4 == 0;
  endfunction

  // ORF entry e of a slot: A entries hold the CUR start values, B0 the XRF
  // fill step
  function automatic logic [31:0] sweep_orf(int k, int slot, int e);
    if (e < 4)
      return {4'(k), 4'(slot), 4'(e), 10'd0, 10'(sweep_ar(k, slot, e).cur)};
    if (e == 4)
      return 32'h0103_0507 * 32'(2 * k + slot + 1);
    return 32'h9E37_79B9 ^ {8'(k), 8'(slot), 8'(e), 8'h5A};
  endfunction

  // First block, in half 0: prefetch of the second block, ORF out, XRF
  // filled, DMEM filled with its own addresses, then four loads through each
  // address register swept, across its wrap
  function automatic void sweep_first(ref word_t w[$], input int k);
    int swept [$];
    w.delete();
    for (int e = 0; e < 9; e++) begin
      logic [35:0] a   = ALU_NOP;
      logic [15:0] sq  = SEQ_NEXT;
      logic [19:0] l   = (e > 0) ? sts(1, SD_FWD) : LS_NONE;
      if (e == 0) begin
        a  = alu(OP_PASS, SRC_ORF0);
        sq = seq(SQ_PREFETCH, 0, 1);
      end else if (e < 4)
        a = alu(OP_PASS, 3'(e));
      else if (e < 8)
        a = alu(OP_OR, SRC_IMM, 3'(e - 4));
      else begin
        a  = pass_imm(DST_XI0, 0);
        sq = setlc(1, XRF_DEPTH - 1);
      end
      w.push_back(iw(sq, a, a, (e > 0) ? sts(0, SD_FWD) : LS_NONE, l));
    end
    w.push_back(iw(seq(SQ_LOOP1, w.size()),
                   alu(OP_ADD, SRC_FWD0, SRC_ORF0, DST_XRF, 0, 6'd0, xind(0, 1)),
                   alu(OP_ADD, SRC_FWD1, SRC_ORF0, DST_XRF, 0, 6'd0, xind(0, 1))));
    w.push_back(iw(setlc(0, DMEM_SIZE / 2 - 1), pass_imm(dst_cur(3), 0), pass_imm(dst_cur(3), 1)));
    w.push_back(iw(seq(SQ_LOOP0, w.size()),
                   alu(OP_ADD, SRC_FWD0, SRC_IMM, dst_cur(3), 2), alu(OP_ADD, SRC_FWD1, SRC_IMM, dst_cur(3), 2),
                   st(3, 0, SD_FWD), st(3, 0, SD_FWD)));
    for (int a = 0; a < 4; a++)
      if (sweep_tests_ar(k, a))
        swept.push_back(a);
    w.push_back(iw(SEQ_NEXT, alu(OP_PASS, 3'(swept[0]), SRC_ORF0, dst_cur(swept[0])),
                   alu(OP_PASS, 3'(swept[0]), SRC_ORF0, dst_cur(swept[0]))));
    foreach (swept[i])
      for (int j = 0; j < 4; j++) begin
        int          a    = swept[i];
        logic [35:0] next = ALU_NOP;
        if (i + 1 < swept.size() && j == 0)
          next = alu(OP_PASS, 3'(swept[i + 1]), SRC_ORF0, dst_cur(swept[i + 1]));
        // The last word puts CUR3 on bank 0 in slot 0 and bank 1 in slot 1
        if (i + 1 == swept.size() && j == 3)
          w.push_back(iw(seq(SQ_JUMP, 32), pass_imm(dst_cur(3), 8), pass_imm(dst_cur(3), 13),
                         ld(a, 1, DST_XRF, 16 + 4 * a + j), ld(a, 1, DST_XRF, 16 + 4 * a + j)));
        else
          w.push_back(iw(SEQ_NEXT, next, next, ld(a, 1, DST_XRF, 16 + 4 * a + j), ld(a, 1, DST_XRF, 16 + 4 * a + j)));
      end
  endfunction

  // Store data from XRF at this address, with no ALU operation
  function automatic logic [35:0] xaddr(int address);
    return alu(OP_NOP, SRC_ORF0, SRC_ORF0, DST_NONE, 0, xdir(address));
  endfunction

  // Load/store slot s alone, the other slot idle
  function automatic word_t one_slot(int slot, logic [19:0] l, logic [35:0] a = ALU_NOP,
                                     logic [15:0] sq = SEQ_NEXT);
    return (slot == 0) ? iw(sq, a, ALU_NOP, l, LS_NONE) : iw(sq, ALU_NOP, a, LS_NONE, l);
  endfunction

  // Cycles between the timed output words of the second block
  localparam int SWEEP_GAPS [6] = '{5, 5, 4, 4, 5, 5};

  // Second block, in half 1. Each wait is met by one slot alone, so that
  // the other slot's wait cannot stand in for it: loads against the XRF
  // write port, XR right behind a load, link words from an entry that the
  // word before loads, then a word that waits for input and reads the
  // entry that it loads, and waits whose length shows at the output.
  // Prefetches the third block into half 0 and jumps there.
  function automatic void sweep_second(ref word_t w[$], input int row);
    int first_link  = (row < 3) ? NORTH : SOUTH;
    int second_link = (row > 0) ? SOUTH : NORTH;
    w.delete();
    // The ALU write two words after a load waits for the write port
    for (int s = 0; s < 2; s++) begin
      w.push_back(one_slot(s, ld(3, 0, DST_XRF, 3), ALU_NOP, (s == 0) ? seq(SQ_PREFETCH, 0, 2) : SEQ_NEXT));
      w.push_back(iw());
      w.push_back(iw(SEQ_NEXT, pass_xrf(55 + s, xdir(4 + 5 * s)), pass_xrf(66 + s, xdir(4 + 5 * s))));
    end
    // XR right behind a load of its entry
    for (int s = 0; s < 2; s++) begin
      w.push_back(one_slot(s, ld(3, 0, DST_XRF, 10)));
      w.push_back(one_slot(s, LS_NONE, xread(xdir(10))));
    end
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, sts(0, SD_XR), sts(1, SD_XR)));
    // One word to a neighbour from each slot, read by it in its third block
    w.push_back(one_slot(0, ld(3, 0, DST_XRF, 13)));
    w.push_back(iw(SEQ_NEXT, xaddr(13), ALU_NOP, stl(first_link, SD_XRF), ld(3, 0, DST_XRF, 13)));
    w.push_back(one_slot(1, stl(second_link, SD_XRF), xaddr(13)));
    // Waits for input, then reads entry 6 before the word's own load of it
    w.push_back(iw(SEQ_NEXT, xread(xdir(6)), xread(xdir(6)), lds(1, DST_XRF, 6), lds(0, DST_XRF, 6)));
    // Timed output words, the cycles between them in SWEEP_GAPS: load
    // behind load on one ORF entry, load behind multiply, XRF load behind
    // XRF load, each in slot 0 and then in slot 1. The ORF loads name XRF
    // entry 11 in their unused field.
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, sts(0, SD_XR), sts(1, SD_XR)));
    for (int s = 0; s < 2; s++) begin
      w.push_back(one_slot(s, ld(3, 0, dst_b(3), 11)));
      w.push_back(one_slot(s, ld(3, 0, dst_b(3), 11)));
      w.push_back(iw(SEQ_NEXT, (s == 1) ? alu(OP_MUL, SRC_ORF1, SRC_ORF1, dst_b(2)) : ALU_NOP, ALU_NOP,
                     sts(0, SD_FWD), sts(1, SD_FWD)));
    end
    w.push_back(one_slot(0, ld(3, 0, dst_b(2), 11)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, alu(OP_MULU, SRC_ORF2, SRC_ORF1, dst_b(2)), sts(0, SD_FWD), sts(1, SD_FWD)));
    w.push_back(one_slot(1, ld(3, 0, dst_b(2), 11)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, sts(0, SD_FWD), sts(1, SD_FWD)));
    for (int s = 0; s < 2; s++) begin
      w.push_back(one_slot(s, ld(3, 0, DST_XRF, 12)));
      w.push_back(one_slot(s, ld(3, 0, DST_XRF, 12)));
      w.push_back(iw((s == 1) ? seq(SQ_JUMP, 0) : SEQ_NEXT, ALU_NOP, ALU_NOP, sts(0, SD_FWD), sts(1, SD_FWD)));
    end
  endfunction

  // Words that tile k receives from a direction in the sweep
  function automatic int sweep_link_words(int k, int direction);
    int row = k / 2;
    if (direction == NORTH)
      return (row == 3) ? 0 : (row == 2) ? 2 : 1;
    return (row == 0) ? 0 : (row == 1) ? 2 : 1;
  endfunction

  // Third block, in half 0: two-cycle words whose ALU write meets a load
  // of the word before, one for each slot, the neighbours' words into XRF
  // entries 13 and 14, and the XRF dump, which starts at word dump
  function automatic void sweep_third(ref word_t w[$], input int k, output int dump);
    int north = sweep_link_words(k, NORTH);
    int south = sweep_link_words(k, SOUTH);
    w.delete();
    w.push_back(iw(SEQ_NEXT, pass_imm(dst_cur(0), 4), pass_imm(dst_cur(0), 12), ld(3, 0, DST_XRF, 5), LS_NONE));
    w.push_back(iw(SEQ_NEXT, pass_xrf(77, xdir(7)), ALU_NOP, ld(3, 0, dst_a(0)), ld(0, 0, dst_a(0))));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, LS_NONE, ld(3, 0, DST_XRF, 5)));
    w.push_back(iw(SEQ_NEXT, ALU_NOP, pass_xrf(88, xdir(7)), ld(0, 0, dst_a(0)), ld(0, 0, dst_a(0))));
    // North words land in slot 0, south words in slot 1, two of one
    // direction in one word
    if (north == 2)
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(NORTH, DST_XRF, 13), ldl(NORTH, DST_XRF, 14)));
    if (south == 2)
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(SOUTH, DST_XRF, 13), ldl(SOUTH, DST_XRF, 14)));
    if (north == 1 || south == 1)
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, (north == 1) ? ldl(NORTH, DST_XRF, 14) : LS_NONE,
                     (south == 1) ? ldl(SOUTH, DST_XRF, 13) : LS_NONE));
    dump = w.size();
    w.push_back(iw(SEQ_NEXT, pass_imm(DST_XI0, 0), pass_imm(DST_XI0, 0)));
    w.push_back(iw(setlc(0, XRF_DEPTH - 1), xread(xind(0, 1)), xread(xind(0, 1))));
    w.push_back(iw(seq(SQ_LOOP0, w.size()), xread(xind(0, 1)), xread(xind(0, 1)), sts(0, SD_XR), sts(1, SD_XR)));
    w.push_back(iw(seq(SQ_HALT)));
  endfunction

  // ==========================================================================
  // Random kernels
  // ==========================================================================

  class kernel_random;

    prng  random;
    bit   use_memory;
    bit   use_stream;
    bit   use_xrf;
    bit   use_loop;
    bit   use_branch;
    bit   bank_bias;     // loads and stores mostly on address registers of one bank

    function new(bit [63:0] seed);
      random     = new(seed);
      use_memory = 1;
      use_stream = 1;
      use_xrf    = 1;
      use_loop   = 1;
      use_branch = 1;
      bank_bias  = 0;
    endfunction

    function logic [5:0] xrf_address(bit indexed_ok);
      int pick = random.range(0, 9);
      if (indexed_ok && pick >= 7)
        return xind(random.range(0, 1), random.range(0, 1));
      if (pick == 6 && XRF_DEPTH < 32)
        return xdir(random.range(XRF_DEPTH, 31));
      return xdir(random.range(0, 7));
    endfunction

    function logic [35:0] alu_slot(output bit [1:0] xi_named);
      logic [3:0] op   = 4'(random.range(0, 15));
      logic [2:0] srca = 3'(random.range(0, use_xrf ? 7 : 6));
      logic [2:0] srcb = 3'(random.range(0, use_xrf ? 7 : 6));
      logic [3:0] dst;
      logic [5:0] xra  = 6'd0;
      logic [5:0] xwa  = 6'd0;
      bit         xre  = 0;
      int         kind = random.range(0, 19);
      xi_named = 2'b00;
      if (!use_xrf && srca == SRC_XR) srca = SRC_IMM;
      if (!use_xrf && srcb == SRC_XR) srcb = SRC_IMM;
      if (kind < 12)                    dst = 4'(random.range(0, 8));
      else if (kind < 15 && use_xrf)    dst = DST_XRF;
      else if (kind < 17 && use_xrf)    dst = 4'(random.range(10, 11));
      else if (kind < 19 && use_memory) dst = 4'(random.range(12, 13));
      else                              dst = DST_NONE;
      if ((op == OP_MUL || op == OP_MULU) && dst > 4'd8)
        dst = 4'(random.range(1, 8));
      if (use_xrf && random.chance(40)) begin
        xre = 1;
        xra = xrf_address(1);
      end
      if (dst == DST_XRF && op != OP_NOP)
        xwa = xrf_address(1);
      if (xre && xra[5] && xra[1]) xi_named[xra[0]] = 1;
      if (dst == DST_XRF && op != OP_NOP && xwa[5] && xwa[1]) xi_named[xwa[0]] = 1;
      // An ALU write of an XI that the word also post-increments is left out
      if ((dst == DST_XI0 && xi_named[0]) || (dst == DST_XI1 && xi_named[1]))
        dst = DST_NONE;
      return alu(op, srca, srcb, dst, random.range(-128, 127), xra, xwa, xre);
    endfunction

    function logic [19:0] ls_slot();
      int kind = random.range(0, 9);
      logic [3:0] dst = 4'(random.range(0, use_xrf ? 9 : 8));
      logic [1:0] sdata = 2'(random.range(0, 3));
      int ar = bank_bias ? (random.chance(70) ? 0 : 1) : random.range(0, 1);
      if (!use_xrf && (sdata == SD_XRF || sdata == SD_XR))
        sdata = SD_FWD;
      if (use_memory && kind < 3)
        return ld(ar, random.range(0, 1), dst, random.range(0, 7));
      if (use_memory && kind < 5)
        return st(ar, random.range(0, 1), sdata);
      if (use_stream && kind == 5)
        return lds(random.chance(60), dst, random.range(0, 7));
      if (use_stream && kind == 6)
        return sts(random.chance(50), sdata);
      return LS_NONE;
    endfunction

    // Words base to base + length - 1, the last one a HALT
    function void body(ref word_t w[$], input int base, int length);
      int loop_first = -1;
      int loop_last  = -1;
      w.delete();
      if (use_loop && length >= 8) begin
        loop_first = random.range(2, length - 6);
        loop_last  = loop_first + random.range(0, 3);
      end
      for (int i = 0; i < length; i++) begin
        bit [1:0]   named0;
        bit [1:0]   named1;
        logic [35:0] a0 = alu_slot(named0);
        logic [35:0] a1 = alu_slot(named1);
        logic [19:0] l0 = ls_slot();
        logic [19:0] l1 = ls_slot();
        logic [15:0] sq = SEQ_NEXT;
        // A multiply and a load of one slot never share a destination
        if ((a0[35:32] == OP_MUL || a0[35:32] == OP_MULU) && l0[19:17] inside {LS_LD, LS_LDS} &&
            a0[25:22] == l0[13:10] && a0[25:22] != 0)
          l0[13:10] = DST_NONE;
        if ((a1[35:32] == OP_MUL || a1[35:32] == OP_MULU) && l1[19:17] inside {LS_LD, LS_LDS} &&
            a1[25:22] == l1[13:10] && a1[25:22] != 0)
          l1[13:10] = DST_NONE;
        if (i == length - 1)
          sq = seq(SQ_HALT);
        else if (i == loop_first - 1)
          sq = setlc(random.range(0, 1) == 0 ? 0 : 1, random.range(1, 4));
        else if (i == loop_last)
          sq = seq(SQ_LOOP0, base + loop_first);
        else if (use_branch && random.chance(12) && (i < loop_first - 1 || i > loop_last)) begin
          int target = random.range(i + 1, length - 1);
          if (loop_first >= 0 && i < loop_first && target >= loop_first && target <= loop_last)
            target = loop_last + 1;
          sq = seq(random.chance(50) ? SQ_BZ : SQ_BNZ, base + target);
        end
        w.push_back(iw(sq, a0, a1, l0, l1));
      end
      // The loop counts with the counter that its SETLC set
      if (loop_first >= 1) begin
        bit lc1 = w[loop_first - 1][127:124] == SQ_SETLC1;
        w[loop_last][127:124] = lc1 ? SQ_LOOP1 : SQ_LOOP0;
      end
    endfunction

  endclass

  // Prologue of a random kernel in half 0: every register that the body may
  // read gets a value, then a jump into half 1. Reads 4 input words.
  function automatic void random_prologue(ref word_t w[$], input prng random, bit fill_memory,
                                          bit random_cur = 1);
    w.delete();
    for (int e = 0; e < 4; e++)
      w.push_back(iw(SEQ_NEXT, pass_imm(dst_b(e), random.range(-128, 127)),
                     pass_imm(dst_b(e), random.range(-128, 127)),
                     lds(1, dst_a(e)), lds(0, dst_a(e))));
    w.push_back(iw(SEQ_NEXT, pass_imm(DST_XI0, 0), pass_imm(DST_XI0, 0)));
    w.push_back(iw(setlc(0, XRF_DEPTH - 1), pass_imm(DST_NONE, random.range(-128, 127)),
                   pass_imm(DST_NONE, random.range(-128, 127))));
    w.push_back(iw(seq(SQ_LOOP0, w.size()),
                   alu(OP_ADD, SRC_FWD0, SRC_ORF0, DST_XRF, 0, 6'd0, xind(0, 1)),
                   alu(OP_XOR, SRC_FWD1, SRC_ORF1, DST_XRF, 0, 6'd0, xind(0, 1))));
    if (fill_memory) begin
      w.push_back(iw(setlc(0, 511), pass_imm(dst_cur(3), 0), pass_imm(dst_cur(3), 1)));
      w.push_back(iw(seq(SQ_LOOP0, w.size()),
                     alu(OP_ADD, SRC_FWD0, SRC_FWD1), alu(OP_SUB, SRC_FWD1, SRC_ORF2),
                     st(3, 1, SD_FWD), st(3, 1, SD_FWD)));
      if (random_cur)
        for (int a = 0; a < 2; a++)
          w.push_back(iw(SEQ_NEXT, pass_imm(dst_cur(a), random.range(-128, 127)),
                         pass_imm(dst_cur(a), random.range(-128, 127))));
    end
    w.push_back(iw(setlc(1, 0), pass_imm(DST_XI0, random.range(0, 7)),
                   pass_imm(DST_XI1, random.range(0, 7)), sts(0, SD_FWD), sts(0, SD_FWD)));
    w.push_back(iw(setlc(0, 0), xread(xdir(0)), xread(xdir(0))));
    w.push_back(iw(seq(SQ_JUMP, 32), pass_imm(DST_XI1, random.range(0, 7)), ALU_NOP));
  endfunction

endpackage
