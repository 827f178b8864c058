// ============================================================================
// sample_out_buffer.sv
// One tile's output buffer and its credit return
// ============================================================================

module sample_out_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Tile output queue
  input  logic        samp_out_valid,
  input  logic [63:0] samp_out_data,
  output logic        samp_out_credit,

  // Down-bus side
  input  logic        pop,
  output logic        not_empty,
  output logic [63:0] head_data
);

  // The head register is one of the DEPTH entries and feeds the down-bus
  // straight from a flop. The others form a ring behind it.
  localparam int RING_DEPTH  = DEPTH - 1;
  localparam int PTR_WIDTH   = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);

  localparam logic [PTR_WIDTH-1:0] LAST_ENTRY = PTR_WIDTH'(RING_DEPTH - 1);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [PTR_WIDTH-1:0]   write_ptr_q;
  logic [PTR_WIDTH-1:0]   read_ptr_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   ring_empty;
  logic                   head_full_q;
  logic                   credit_q;
  logic                   head_open;
  logic                   head_bypass;
  logic                   head_load;
  logic                   ring_push;
  logic                   ring_pop;

  // The tile sends only against a credit, so a write always finds room
  assign ring_empty  = (count_q == '0);
  assign head_open   = ~head_full_q | pop;
  assign ring_pop    = head_open & ~ring_empty;
  assign head_bypass = head_open & ring_empty & samp_out_valid;
  assign head_load   = ring_pop | head_bypass;
  assign ring_push   = samp_out_valid & ~head_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      head_full_q <= 1'b0;
      credit_q    <= 1'b0;
    end else begin
      if (ring_push) begin
        write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? '0 : write_ptr_q + 1'b1;
      end
      if (ring_pop) begin
        read_ptr_q <= (read_ptr_q == LAST_ENTRY) ? '0 : read_ptr_q + 1'b1;
      end
      count_q     <= count_q + COUNT_WIDTH'(ring_push) - COUNT_WIDTH'(ring_pop);
      head_full_q <= ~head_open | head_load;
      credit_q    <= pop;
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
      word_q <= samp_out_data;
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
    head_q <= ring_empty ? samp_out_data : entry_q[read_ptr_q];
  end

  assign samp_out_credit = credit_q;
  assign not_empty       = head_full_q;
  assign head_data       = head_q;

endmodule
