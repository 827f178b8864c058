// ============================================================================
// sample_in_buffer.sv
// One tile's input buffer and input queue credits
// ============================================================================

module sample_in_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Up-bus write, four cycles after acceptance
  input  logic        write,
  input  logic [63:0] write_data,

  // Tile input queue
  output logic        samp_in_valid,
  output logic [63:0] samp_in_data,
  input  logic        samp_in_credit,

  // Entry freed, to the claim counts at the foot
  output logic        release_entry
);

  // The head register is one of the DEPTH entries and drives the tile's
  // pins. The others form a ring behind it.
  localparam int RING_DEPTH  = DEPTH - 1;
  localparam int PTR_WIDTH   = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);

  localparam logic [1:0]           QUEUE_CREDITS = 2'd2;
  localparam logic [PTR_WIDTH-1:0] LAST_ENTRY    = PTR_WIDTH'(RING_DEPTH - 1);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [PTR_WIDTH-1:0]   write_ptr_q;
  logic [PTR_WIDTH-1:0]   read_ptr_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   ring_empty;
  logic                   head_full_q;
  logic                   valid_q;
  logic [1:0]             credits_q;
  logic [1:0]             credits_avail;
  logic                   head_open;
  logic                   head_load;
  logic                   head_bypass;
  logic                   ring_push;
  logic                   ring_pop;
  logic                   head_full_next;
  logic                   send_next;

  // The tile takes the offered head word at the edge that ends its valid
  // cycle, so the head is free for a new word at that edge
  assign ring_empty     = (count_q == '0);
  assign head_open      = ~head_full_q | valid_q;
  assign ring_pop       = head_open & ~ring_empty;
  assign head_bypass    = head_open & ring_empty & write;
  assign head_load      = ring_pop | head_bypass;
  assign ring_push      = write & ~head_bypass;
  assign head_full_next = ~head_open | head_load;

  assign credits_avail = credits_q + 2'(samp_in_credit);
  assign send_next     = head_full_next & (credits_avail != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      head_full_q <= 1'b0;
      valid_q     <= 1'b0;
      credits_q   <= QUEUE_CREDITS;
    end else begin
      if (ring_push) begin
        write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? '0 : write_ptr_q + 1'b1;
      end
      if (ring_pop) begin
        read_ptr_q <= (read_ptr_q == LAST_ENTRY) ? '0 : read_ptr_q + 1'b1;
      end
      count_q     <= count_q + COUNT_WIDTH'(ring_push) - COUNT_WIDTH'(ring_pop);
      head_full_q <= head_full_next;
      valid_q     <= send_next;
      credits_q   <= credits_avail - 2'(send_next);
    end
  end

  // ==========================================================================
  // Ring entries
  // ==========================================================================

  logic [63:0] entry_q [RING_DEPTH];

  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word_q;

    clock_gate u_cg (
      .clk        (clk),
      .enable     (ring_push & (write_ptr_q == PTR_WIDTH'(i))),
      .force_open (~rst_n),
      .test_mode  (test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_data;
    end

    assign entry_q[i] = word_q;
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic        head_clk;
  logic [63:0] head_q;

  clock_gate u_cg_head (
    .clk        (clk),
    .enable     (head_load),
    .force_open (~rst_n),
    .test_mode  (test_mode),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= ring_empty ? write_data : entry_q[read_ptr_q];
  end

  assign samp_in_valid = valid_q;
  assign samp_in_data  = head_q;
  assign release_entry = valid_q;

endmodule
