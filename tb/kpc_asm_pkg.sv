// ============================================================================
// kpc_asm_pkg.sv
// Instruction word encoders for the tile
// ============================================================================

package kpc_asm_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [127:0] word_t;

  // ==========================================================================
  // ALU operations
  // ==========================================================================

  localparam logic [3:0] OP_NOP   = 4'd0;
  localparam logic [3:0] OP_ADD   = 4'd1;
  localparam logic [3:0] OP_SUB   = 4'd2;
  localparam logic [3:0] OP_ADD16 = 4'd3;
  localparam logic [3:0] OP_SUB16 = 4'd4;
  localparam logic [3:0] OP_AND   = 4'd5;
  localparam logic [3:0] OP_OR    = 4'd6;
  localparam logic [3:0] OP_XOR   = 4'd7;
  localparam logic [3:0] OP_SLL   = 4'd8;
  localparam logic [3:0] OP_SRL   = 4'd9;
  localparam logic [3:0] OP_SRA   = 4'd10;
  localparam logic [3:0] OP_SLT   = 4'd11;
  localparam logic [3:0] OP_SLTU  = 4'd12;
  localparam logic [3:0] OP_MUL   = 4'd13;
  localparam logic [3:0] OP_MULU  = 4'd14;
  localparam logic [3:0] OP_PASS  = 4'd15;

  // ==========================================================================
  // Operand sources
  // ==========================================================================

  localparam logic [2:0] SRC_ORF0 = 3'd0;
  localparam logic [2:0] SRC_ORF1 = 3'd1;
  localparam logic [2:0] SRC_ORF2 = 3'd2;
  localparam logic [2:0] SRC_ORF3 = 3'd3;
  localparam logic [2:0] SRC_FWD0 = 3'd4;
  localparam logic [2:0] SRC_FWD1 = 3'd5;
  localparam logic [2:0] SRC_XR   = 3'd6;
  localparam logic [2:0] SRC_IMM  = 3'd7;

  // ==========================================================================
  // Destination codes
  // ==========================================================================

  localparam logic [3:0] DST_NONE = 4'd0;
  localparam logic [3:0] DST_XRF  = 4'd9;
  localparam logic [3:0] DST_XI0  = 4'd10;
  localparam logic [3:0] DST_XI1  = 4'd11;

  function automatic logic [3:0] dst_a(int entry);
    return 4'(1 + entry);
  endfunction

  function automatic logic [3:0] dst_b(int entry);
    return 4'(5 + entry);
  endfunction

  function automatic logic [3:0] dst_cur(int ar);
    return 4'(12 + ar);
  endfunction

  // ==========================================================================
  // Load/store operations and store data sources
  // ==========================================================================

  localparam logic [2:0] LS_NOP = 3'd0;
  localparam logic [2:0] LS_LD  = 3'd1;
  localparam logic [2:0] LS_ST  = 3'd2;
  localparam logic [2:0] LS_LDS = 3'd3;
  localparam logic [2:0] LS_STS = 3'd4;
  localparam logic [2:0] LS_LDL = 3'd5;
  localparam logic [2:0] LS_STL = 3'd6;
  localparam logic [2:0] LS_RSV = 3'd7;

  localparam logic [1:0] SD_XRF   = 2'd0;
  localparam logic [1:0] SD_FWD   = 2'd1;
  localparam logic [1:0] SD_OTHER = 2'd2;
  localparam logic [1:0] SD_XR    = 2'd3;

  localparam int NORTH = 0;
  localparam int SOUTH = 1;

  // ==========================================================================
  // Sequencer operations
  // ==========================================================================

  localparam logic [3:0] SQ_NEXT     = 4'd0;
  localparam logic [3:0] SQ_JUMP     = 4'd1;
  localparam logic [3:0] SQ_LOOP0    = 4'd2;
  localparam logic [3:0] SQ_LOOP1    = 4'd3;
  localparam logic [3:0] SQ_SETLC0   = 4'd4;
  localparam logic [3:0] SQ_SETLC1   = 4'd5;
  localparam logic [3:0] SQ_BNZ      = 4'd6;
  localparam logic [3:0] SQ_BZ       = 4'd7;
  localparam logic [3:0] SQ_PREFETCH = 4'd8;
  localparam logic [3:0] SQ_HALT     = 4'd9;

  // ==========================================================================
  // XRF addresses
  // ==========================================================================

  function automatic logic [5:0] xdir(int address);
    return {1'b0, 5'(address)};
  endfunction

  function automatic logic [5:0] xind(int index, bit increment);
    return {1'b1, 3'b000, increment, 1'(index)};
  endfunction

  // ==========================================================================
  // Slot fields
  // ==========================================================================

  function automatic logic [35:0] alu(logic [3:0] op, logic [2:0] srca = SRC_ORF0,
                                      logic [2:0] srcb = SRC_ORF0, logic [3:0] dst = DST_NONE,
                                      int imm = 0, logic [5:0] xra = 6'd0,
                                      logic [5:0] xwa = 6'd0, bit xre = 1'b0);
    return {op, srca, srcb, dst, 8'(imm), xra, xwa, xre, 1'b0};
  endfunction

  localparam logic [35:0] ALU_NOP = 36'd0;

  // XRF read into XR with no operation
  function automatic logic [35:0] xread(logic [5:0] xra);
    return alu(OP_NOP, SRC_ORF0, SRC_ORF0, DST_NONE, 0, xra, 6'd0, 1'b1);
  endfunction

  function automatic logic [19:0] ls(logic [2:0] op, logic [1:0] ar = 2'd0, bit inc = 1'b0,
                                     logic [3:0] dst = DST_NONE, int xwa = 0,
                                     logic [1:0] sdata = SD_XRF);
    return {op, ar, inc, dst, 5'(xwa), sdata, 3'b000};
  endfunction

  localparam logic [19:0] LS_NONE = 20'd0;

  function automatic logic [19:0] ld(int ar, bit inc, logic [3:0] dst, int xwa = 0);
    return ls(LS_LD, 2'(ar), inc, dst, xwa, SD_XRF);
  endfunction

  function automatic logic [19:0] st(int ar, bit inc, logic [1:0] sdata);
    return ls(LS_ST, 2'(ar), inc, DST_NONE, 0, sdata);
  endfunction

  function automatic logic [19:0] lds(bit pop, logic [3:0] dst, int xwa = 0);
    return ls(LS_LDS, {1'b0, pop}, 1'b0, dst, xwa, SD_XRF);
  endfunction

  function automatic logic [19:0] sts(bit push, logic [1:0] sdata);
    return ls(LS_STS, {1'b0, push}, 1'b0, DST_NONE, 0, sdata);
  endfunction

  function automatic logic [19:0] ldl(int direction, logic [3:0] dst, int xwa = 0);
    return ls(LS_LDL, {1'b0, 1'(direction)}, 1'b0, dst, xwa, SD_XRF);
  endfunction

  function automatic logic [19:0] stl(int direction, logic [1:0] sdata);
    return ls(LS_STL, {1'b0, 1'(direction)}, 1'b0, DST_NONE, 0, sdata);
  endfunction

  function automatic logic [15:0] seq(logic [3:0] op = SQ_NEXT, int target = 0, int aux = 0);
    return {op, 6'(target), 6'(aux)};
  endfunction

  localparam logic [15:0] SEQ_NEXT = 16'd0;

  function automatic logic [15:0] setlc(int counter, int count);
    return {(counter == 0) ? SQ_SETLC0 : SQ_SETLC1, 12'(count)};
  endfunction

  // ==========================================================================
  // Whole word
  // ==========================================================================

  function automatic word_t iw(logic [15:0] sequencer = SEQ_NEXT,
                               logic [35:0] alu0 = ALU_NOP, logic [35:0] alu1 = ALU_NOP,
                               logic [19:0] ls0 = LS_NONE, logic [19:0] ls1 = LS_NONE);
    return {sequencer, alu1, alu0, ls1, ls0};
  endfunction

  // ==========================================================================
  // Register ring words
  // ==========================================================================

  localparam int TARGET_SPINE = 8;

  function automatic logic [63:0] ring_request(logic [3:0] node, bit write, int target,
                                               logic [7:0] address, logic [31:0] data);
    return {1'b0, write, 1'b0, 5'd0, node, 4'd0, 8'(target), address, data};
  endfunction

endpackage
