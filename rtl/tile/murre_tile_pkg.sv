// ============================================================================
// murre_tile_pkg.sv
// Tile instruction fields, opcodes and register map
// ============================================================================

package murre_tile_pkg;

  // ==========================================================================
  // Instruction word
  // ==========================================================================

  typedef struct packed {
    logic [3:0] op;
    logic [5:0] target;
    logic [5:0] aux;
  } seq_field_t;

  typedef struct packed {
    logic [3:0] op;
    logic [2:0] srca;
    logic [2:0] srcb;
    logic [3:0] dst;
    logic [7:0] imm;
    logic [5:0] xra;
    logic [5:0] xwa;
    logic       xre;
    logic       reserved;
  } alu_field_t;

  typedef struct packed {
    logic [2:0] op;
    logic [1:0] ar;
    logic       inc;
    logic [3:0] dst;
    logic [4:0] xwa;
    logic [1:0] sdata;
    logic [2:0] reserved;
  } ls_field_t;

  typedef struct packed {
    seq_field_t seq;
    alu_field_t alu1;
    alu_field_t alu0;
    ls_field_t  ls1;
    ls_field_t  ls0;
  } irf_word_t;

  // ==========================================================================
  // Operation codes
  // ==========================================================================

  // ALU slot
  localparam logic [3:0] ALU_NOP   = 4'd0;
  localparam logic [3:0] ALU_ADD   = 4'd1;
  localparam logic [3:0] ALU_SUB   = 4'd2;
  localparam logic [3:0] ALU_ADD16 = 4'd3;
  localparam logic [3:0] ALU_SUB16 = 4'd4;
  localparam logic [3:0] ALU_AND   = 4'd5;
  localparam logic [3:0] ALU_OR    = 4'd6;
  localparam logic [3:0] ALU_XOR   = 4'd7;
  localparam logic [3:0] ALU_SLL   = 4'd8;
  localparam logic [3:0] ALU_SRL   = 4'd9;
  localparam logic [3:0] ALU_SRA   = 4'd10;
  localparam logic [3:0] ALU_SLT   = 4'd11;
  localparam logic [3:0] ALU_SLTU  = 4'd12;
  localparam logic [3:0] ALU_MUL   = 4'd13;
  localparam logic [3:0] ALU_MULU  = 4'd14;
  localparam logic [3:0] ALU_PASS  = 4'd15;

  // Load/store slot
  localparam logic [2:0] LS_LD     = 3'd1;
  localparam logic [2:0] LS_ST     = 3'd2;
  localparam logic [2:0] LS_LDS    = 3'd3;
  localparam logic [2:0] LS_STS    = 3'd4;
  localparam logic [2:0] LS_LDL    = 3'd5;
  localparam logic [2:0] LS_STL    = 3'd6;

  // Sequencer
  localparam logic [3:0] SEQ_JUMP     = 4'd1;
  localparam logic [3:0] SEQ_LOOP0    = 4'd2;
  localparam logic [3:0] SEQ_LOOP1    = 4'd3;
  localparam logic [3:0] SEQ_SETLC0   = 4'd4;
  localparam logic [3:0] SEQ_SETLC1   = 4'd5;
  localparam logic [3:0] SEQ_BNZ      = 4'd6;
  localparam logic [3:0] SEQ_BZ       = 4'd7;
  localparam logic [3:0] SEQ_PREFETCH = 4'd8;
  localparam logic [3:0] SEQ_HALT     = 4'd9;

  // Destination codes
  localparam logic [3:0] DST_NONE    = 4'd0;
  localparam logic [3:0] DST_XRF     = 4'd9;
  localparam logic [3:0] DST_XI0     = 4'd10;
  localparam logic [3:0] DST_CUR0    = 4'd12;

  // Store data sources
  localparam logic [1:0] SDATA_XRF       = 2'd0;
  localparam logic [1:0] SDATA_FWD_OWN   = 2'd1;
  localparam logic [1:0] SDATA_FWD_OTHER = 2'd2;
  localparam logic [1:0] SDATA_XR        = 2'd3;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] TILE_ID_VALUE = 32'h4D54_0001;

  // Metal revision of the tile, read in REVISION bits 3:0. A revision is
  // made in metal alone: each bit's wrapper holds both tie cells.
  localparam logic [3:0]  METAL_REVISION = 4'd0;

  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_START_PC  = 8'h03;
  localparam logic [7:0] REG_LC0       = 8'h05;
  localparam logic [7:0] REG_LC1       = 8'h06;
  localparam logic [7:0] REG_PF_GO     = 8'h10;
  localparam logic [7:0] REG_REVISION  = 8'h14;
  localparam logic [7:0] REG_ORF_BASE  = 8'h80;
  localparam logic [7:0] REG_XI_BASE   = 8'h90;
  localparam logic [7:0] REG_DMEM_ADDR = 8'hA0;
  localparam logic [7:0] REG_DMEM_DATA = 8'hA1;

  // ==========================================================================
  // Decode functions
  // ==========================================================================

  // One bit for each ORF entry, A0-A3 in bits 3:0 and B0-B3 in bits 7:4
  function automatic logic [7:0] orf_mask(input logic [3:0] code);
    logic [7:0] mask;
    mask = '0;
    for (int e = 0; e < 8; e++) begin
      mask[e] = (code == 4'(e + 1));
    end
    return mask;
  endfunction

  function automatic logic is_load(input logic [2:0] op);
    return (op == LS_LD) | (op == LS_LDS) | (op == LS_LDL);
  endfunction

  function automatic logic is_store(input logic [2:0] op);
    return (op == LS_ST) | (op == LS_STS) | (op == LS_STL);
  endfunction

  function automatic logic is_mem(input logic [2:0] op);
    return (op == LS_LD) | (op == LS_ST);
  endfunction

  function automatic logic is_multiply(input logic [3:0] op);
    return (op == ALU_MUL) | (op == ALU_MULU);
  endfunction

  // XRF address below the depth; a 6-bit compare keeps a full file legal
  function automatic logic xrf_in_range(input logic [4:0] addr, input logic [5:0] depth);
    return ({1'b0, addr} < depth);
  endfunction

  // ALU operations that write a result and FWD
  function automatic logic is_alu_write(input logic [3:0] op);
    return (op != ALU_NOP) & (op != ALU_MUL) & (op != ALU_MULU);
  endfunction

endpackage
