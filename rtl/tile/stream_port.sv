// ============================================================================
// stream_port.sv
// Sample input and output queues with credit flow control
// ============================================================================

module stream_port
  import murre_tile_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // Spine side
  input  logic        samp_in_valid,
  input  logic [63:0] samp_in_data,
  output logic        samp_in_credit,
  output logic        samp_out_valid,
  output logic [63:0] samp_out_data,
  input  logic        samp_out_credit,

  // Load/store slots
  // verilator lint_off UNUSEDSIGNAL
  input  ls_field_t   ls0,
  input  ls_field_t   ls1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        slot0_go,
  input  logic        slot1_go,
  input  logic [31:0] store_data0,
  input  logic [31:0] store_data1,
  output logic [63:0] in_head,
  output logic        in_empty,
  output logic        out_full
);

  localparam logic [2:0] OUT_CREDITS = 3'd4;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic in_push;
  logic in_pop;
  logic in_not_empty;
  logic in_full;

  assign in_push = samp_in_valid & ~in_full;

  // Both slots read the same head word, which is removed once
  assign in_pop = (slot0_go & (ls0.op == LS_LDS) & ls0.ar[0])
                | (slot1_go & (ls1.op == LS_LDS) & ls1.ar[0]);

  queue2 #(
    .WIDTH (64)
  ) u_in_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (in_push),
    .push_data  (samp_in_data),
    .pop        (in_pop),
    .head       (in_head),
    .not_empty  (in_not_empty),
    .full       (in_full)
  );

  assign in_empty = ~in_not_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      samp_in_credit <= 1'b0;
    end else begin
      samp_in_credit <= in_pop;
    end
  end

  // ==========================================================================
  // Output staging word
  // ==========================================================================

  logic        write_low;
  logic        write_high;
  logic        low_clk;
  logic        high_clk;
  logic [31:0] staging_low_q;
  logic [31:0] staging_high_q;
  logic [63:0] staged_word;

  assign write_low  = slot0_go & (ls0.op == LS_STS);
  assign write_high = slot1_go & (ls1.op == LS_STS);

  clock_gate u_cg_staging_low (
    .clk        (clk),
    .enable     (write_low),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (low_clk)
  );

  clock_gate u_cg_staging_high (
    .clk        (clk),
    .enable     (write_high),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge low_clk) begin
    staging_low_q <= store_data0;
  end

  always_ff @(posedge high_clk) begin
    staging_high_q <= store_data1;
  end

  // A push carries the halves that the same word writes
  assign staged_word[31:0]  = write_low ? store_data0 : staging_low_q;
  assign staged_word[63:32] = write_high ? store_data1 : staging_high_q;

  // ==========================================================================
  // Output queue and credits
  // ==========================================================================

  logic        out_push;
  logic        out_send;
  logic        out_not_empty;
  logic [63:0] out_head;
  logic [2:0]  credits_q;
  logic        send_clk;

  assign out_push = (write_low & ls0.ar[0]) | (write_high & ls1.ar[0]);
  assign out_send = out_not_empty & (credits_q != 3'd0);

  queue2 #(
    .WIDTH (64)
  ) u_out_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (out_push),
    .push_data  (staged_word),
    .pop        (out_send),
    .head       (out_head),
    .not_empty  (out_not_empty),
    .full       (out_full)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= OUT_CREDITS;
    end else begin
      credits_q <= credits_q - {2'b0, out_send} + {2'b0, samp_out_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      samp_out_valid <= 1'b0;
    end else begin
      samp_out_valid <= out_send;
    end
  end

  clock_gate u_cg_send (
    .clk        (clk),
    .enable     (out_send),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk) begin
    samp_out_data <= out_head;
  end

endmodule
