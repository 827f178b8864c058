// ============================================================================
// alu_slot.sv
// ALU slot with operand registers, forwarding and multiplier
// ============================================================================

module alu_slot
  import murre_tile_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // Word and issue
  // verilator lint_off UNUSEDSIGNAL
  input  alu_field_t  alu,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        word_go,

  // Operand sources outside the slot
  input  logic [31:0] fwd0_in,
  input  logic [31:0] fwd1_in,
  input  logic [31:0] xrf_read_data,

  // Load landing
  input  logic        load_valid,
  input  logic [3:0]  load_dst,
  input  logic [31:0] load_data,

  // Register access
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // State and results
  output logic [31:0] fwd_out,
  output logic [31:0] xr_out,
  output logic [31:0] result,
  output logic        mul_stage1_valid,
  output logic [3:0]  mul_stage1_dst,
  output logic        mul_stage2_valid,
  output logic [3:0]  mul_stage2_dst
);

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic [31:0] orf [8];
  logic [31:0] fwd_q;
  logic [31:0] xr_q;
  logic [31:0] immediate;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign immediate = {{24{alu.imm[7]}}, alu.imm};

  // Operand select, one mux level driven straight by the source fields
  always_comb begin
    case (alu.srca)
      3'd0:    operand_a = orf[0];
      3'd1:    operand_a = orf[1];
      3'd2:    operand_a = orf[2];
      3'd3:    operand_a = orf[3];
      3'd4:    operand_a = fwd0_in;
      3'd5:    operand_a = fwd1_in;
      3'd6:    operand_a = xr_q;
      default: operand_a = immediate;
    endcase
  end

  always_comb begin
    case (alu.srcb)
      3'd0:    operand_b = orf[4];
      3'd1:    operand_b = orf[5];
      3'd2:    operand_b = orf[6];
      3'd3:    operand_b = orf[7];
      3'd4:    operand_b = fwd0_in;
      3'd5:    operand_b = fwd1_in;
      3'd6:    operand_b = xr_q;
      default: operand_b = immediate;
    endcase
  end

  // ==========================================================================
  // Adder
  // ==========================================================================

  logic        subtract;
  logic        lanes;
  logic [31:0] addend_b;
  logic        gap_a;
  logic        gap_b;
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] sum_wide;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] sum;
  logic        carry_out;
  logic        less_signed;
  logic        less_unsigned;

  assign subtract = (alu.op == ALU_SUB) | (alu.op == ALU_SUB16) | (alu.op == ALU_SLT) | (alu.op == ALU_SLTU);
  assign lanes    = (alu.op == ALU_ADD16) | (alu.op == ALU_SUB16);
  assign addend_b = operand_b ^ {32{subtract}};

  // A gap bit between the lanes passes the carry for 32-bit work, kills it
  // for ADD16 and supplies the +1 of the upper lane for SUB16.
  assign gap_a = ~lanes | subtract;
  assign gap_b = lanes & subtract;

  assign sum_wide = {1'b0, operand_a[31:16], gap_a, operand_a[15:0]}
                  + {1'b0, addend_b[31:16], gap_b, addend_b[15:0]}
                  + {33'b0, subtract};

  assign sum       = {sum_wide[32:17], sum_wide[15:0]};
  assign carry_out = sum_wide[33];

  assign less_signed   = (operand_a[31] ^ operand_b[31]) ? operand_a[31] : sum[31];
  assign less_unsigned = ~carry_out;

  // ==========================================================================
  // Shifter
  // ==========================================================================

  // One right shifter serves all three shifts, with the bits reversed around it for SLL
  logic        shift_left;
  logic        shift_fill;
  logic [31:0] shift_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] shift_wide;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] shift_right_out;
  logic [31:0] shift_out;

  assign shift_left = (alu.op == ALU_SLL);
  assign shift_fill = (alu.op == ALU_SRA) & operand_a[31];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_in[i] = shift_left ? operand_a[31-i] : operand_a[i];
    end
  end

  assign shift_wide      = $signed({shift_fill, shift_in}) >>> operand_b[4:0];
  assign shift_right_out = shift_wide[31:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_out[i] = shift_left ? shift_right_out[31-i] : shift_right_out[i];
    end
  end

  // ==========================================================================
  // Result select
  // ==========================================================================

  logic select_sum;
  logic select_and;
  logic select_or;
  logic select_xor;
  logic select_shift;
  logic select_slt;
  logic select_sltu;
  logic select_pass;

  assign select_sum   = (alu.op == ALU_ADD) | (alu.op == ALU_SUB) | lanes;
  assign select_and   = (alu.op == ALU_AND);
  assign select_or    = (alu.op == ALU_OR);
  assign select_xor   = (alu.op == ALU_XOR);
  assign select_shift = (alu.op == ALU_SLL) | (alu.op == ALU_SRL) | (alu.op == ALU_SRA);
  assign select_slt   = (alu.op == ALU_SLT);
  assign select_sltu  = (alu.op == ALU_SLTU);
  assign select_pass  = (alu.op == ALU_PASS);

  assign result = ({32{select_sum}}   & sum)
                | ({32{select_and}}   & (operand_a & operand_b))
                | ({32{select_or}}    & (operand_a | operand_b))
                | ({32{select_xor}}   & (operand_a ^ operand_b))
                | ({32{select_shift}} & shift_out)
                | ({32{select_pass}}  & operand_a)
                | {31'b0, (select_slt & less_signed) | (select_sltu & less_unsigned)};

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  logic [31:0] product;
  logic        mul_issue;

  assign mul_issue = word_go & is_multiply(alu.op);

  mul16 u_mul (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .issue        (mul_issue),
    .is_signed    (alu.op == ALU_MUL),
    .dst          (alu.dst),
    .operand_a    (operand_a[15:0]),
    .operand_b    (operand_b[15:0]),
    .stage1_valid (mul_stage1_valid),
    .stage1_dst   (mul_stage1_dst),
    .stage2_valid (mul_stage2_valid),
    .stage2_dst   (mul_stage2_dst),
    .product      (product)
  );

  // ==========================================================================
  // Operand register writes
  // ==========================================================================

  logic       alu_write;
  logic [7:0] alu_we;
  logic [7:0] mul_we;
  logic [7:0] load_we;
  logic [7:0] access_we;

  assign alu_write = word_go & is_alu_write(alu.op);
  assign alu_we    = {8{alu_write}} & orf_mask(alu.dst);
  assign mul_we    = {8{mul_stage2_valid}} & orf_mask(mul_stage2_dst);
  assign load_we   = {8{load_valid}} & orf_mask(load_dst);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      access_we[e] = access_write & (access_addr == REG_ORF_BASE + 8'(8 * SLOT + e));
    end
  end

  // Writers never meet on one entry, so the ALU result takes the last level
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (alu_we[e]) begin
        orf[e] <= result;
      end else if (mul_we[e]) begin
        orf[e] <= product;
      end else if (load_we[e]) begin
        orf[e] <= load_data;
      end else if (access_we[e]) begin
        orf[e] <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_q <= '0;
    end else if (alu_write) begin
      fwd_q <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (word_go & alu.xre) begin
      xr_q <= xrf_read_data;
    end
  end

  assign fwd_out = fwd_q;
  assign xr_out  = xr_q;

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    if (access_addr[7]) begin
      access_rdata = orf[access_addr[2:0]];
    end else if (access_addr[1]) begin
      access_rdata = xr_q;
    end else begin
      access_rdata = fwd_q;
    end
  end

endmodule
