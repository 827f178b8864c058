// ============================================================================
// mul16.sv
// Two-stage 16x16 multiplier, signed or unsigned
// ============================================================================

module mul16 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        issue,
  input  logic        is_signed,
  input  logic [3:0]  dst,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic        stage1_valid,
  output logic [3:0]  stage1_dst,
  output logic        stage2_valid,
  output logic [3:0]  stage2_dst,
  output logic [31:0] product
);

  // ==========================================================================
  // Stage 1 operands
  // ==========================================================================

  logic        operand_clk;
  logic [15:0] multiplicand_q;
  logic [15:0] multiplier_q;
  logic        signed_q;

  clock_gate u_cg_operand (
    .clk        (clk),
    .enable     (issue),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplicand_q <= operand_a;
    multiplier_q   <= operand_b;
    signed_q       <= is_signed;
    stage1_dst     <= dst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & (dst != 4'd0);
    end
  end

  // ==========================================================================
  // Radix-4 Booth partial products
  // ==========================================================================

  // Both operands are taken as 17-bit two's complement numbers, so one
  // recoding serves MUL and MULU. The low 32 bits of the product are kept.
  logic [16:0] multiplicand_ext;
  logic [18:0] recode_bits;
  logic [7:0]  booth_one;
  logic [7:0]  booth_two;
  logic [7:0]  booth_neg;
  logic [17:0] partial [8];
  logic [31:0] rows [9];
  logic        top_row_enable;

  assign multiplicand_ext = {signed_q & multiplicand_q[15], multiplicand_q};
  assign recode_bits      = {{2{signed_q & multiplier_q[15]}}, multiplier_q, 1'b0};

  // Digit 8 is zero for MUL and 0 or +1 for MULU
  assign top_row_enable = ~signed_q & multiplier_q[15];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      booth_one[i] = recode_bits[2*i+1] ^ recode_bits[2*i];
      booth_two[i] = (recode_bits[2*i+2] & ~recode_bits[2*i+1] & ~recode_bits[2*i])
                   | (~recode_bits[2*i+2] & recode_bits[2*i+1] & recode_bits[2*i]);
      booth_neg[i] = recode_bits[2*i+2];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = ({18{booth_one[i]}} & {multiplicand_ext[16], multiplicand_ext})
                 | ({18{booth_two[i]}} & {multiplicand_ext, 1'b0});
      partial[i] = partial[i] ^ {18{booth_neg[i]}};
    end
  end

  // Rows shifted into place, with the +1 of each negation in a free low bit of the next row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = 32'($signed(partial[i])) << (2 * i);
    end
    rows[8] = {multiplicand_q & {16{top_row_enable}}, 16'b0};
    for (int i = 0; i < 8; i++) begin
      rows[i+1][2*i] = booth_neg[i];
    end
  end

  // ==========================================================================
  // Carry-save compression to two rows
  // ==========================================================================

  logic [31:0] sum_1a;
  logic [31:0] carry_1a;
  logic [31:0] sum_1b;
  logic [31:0] carry_1b;
  logic [31:0] sum_1c;
  logic [31:0] carry_1c;
  logic [31:0] sum_2a;
  logic [31:0] carry_2a;
  logic [31:0] sum_2b;
  logic [31:0] carry_2b;
  logic [31:0] sum_3;
  logic [31:0] carry_3;
  logic [31:0] sum_4;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] carry_4;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    sum_1a   = rows[0] ^ rows[1] ^ rows[2];
    carry_1a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_1b   = rows[3] ^ rows[4] ^ rows[5];
    carry_1b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum_1c   = rows[6] ^ rows[7] ^ rows[8];
    carry_1c = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;
    sum_2a   = sum_1a ^ carry_1a ^ sum_1b;
    carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
    sum_2b   = carry_1b ^ sum_1c ^ carry_1c;
    carry_2b = ((carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c)) << 1;
    sum_3    = sum_2a ^ carry_2a ^ sum_2b;
    carry_3  = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;
    sum_4    = sum_3 ^ carry_3 ^ carry_2b;
    carry_4  = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;
  end

  // ==========================================================================
  // Stage 2 carry-save pair and final add
  // ==========================================================================

  // Carry bits 3:0 and 5 are zero by the placement of the rows, so only the
  // others are registered.
  logic        compress_clk;
  logic [31:0] sum_q;
  logic [31:6] carry_high_q;
  logic        carry_bit4_q;

  clock_gate u_cg_compress (
    .clk        (clk),
    .enable     (stage1_valid),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    sum_q        <= sum_4;
    carry_high_q <= carry_4[31:6];
    carry_bit4_q <= carry_4[4];
    stage2_dst   <= stage1_dst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  assign product = sum_q + {carry_high_q, 1'b0, carry_bit4_q, 4'b0};

endmodule
