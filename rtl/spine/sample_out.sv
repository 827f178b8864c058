// ============================================================================
// sample_out.sv
// Output stream port, slot permits and landing queue
// ============================================================================

module sample_out #(
  parameter int LANDING_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Slot permits up the spine, slots back down
  output logic        permit,
  input  logic        slot_permit,
  input  logic        slot_valid,
  input  logic [2:0]  slot_dest,
  input  logic [63:0] slot_data,

  // AXI4-Stream output
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [2:0]  m_axis_tdest,

  output logic [31:0] out_words
);

  // The landing queue holds every word that a permit may bring, so the
  // permits never outrun it. The output register is one of its places.
  localparam int QUEUE_DEPTH  = LANDING_DEPTH - 1;
  localparam int PTR_WIDTH    = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_WIDTH  = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(LANDING_DEPTH + 1);

  localparam logic [PTR_WIDTH-1:0]    LAST_ENTRY   = PTR_WIDTH'(QUEUE_DEPTH - 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDITS = CREDIT_WIDTH'(LANDING_DEPTH);

  logic transfer;
  logic out_free;
  logic arrive;
  logic slot_empty;

  assign transfer   = m_axis_tvalid & m_axis_tready;
  assign out_free   = ~m_axis_tvalid | m_axis_tready;
  assign arrive     = slot_valid;
  assign slot_empty = slot_permit & ~slot_valid;

  // ==========================================================================
  // Permits
  // ==========================================================================

  logic [CREDIT_WIDTH-1:0] credits_q;
  logic [CREDIT_WIDTH-1:0] credits_avail;
  logic                    permit_q;
  logic                    permit_next;

  // A slot that comes back empty and a word that leaves each return a place
  assign credits_avail = credits_q
                       + CREDIT_WIDTH'(slot_empty)
                       + CREDIT_WIDTH'(transfer);
  assign permit_next   = (credits_avail != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= FULL_CREDITS;
      permit_q  <= 1'b0;
    end else begin
      credits_q <= credits_avail - CREDIT_WIDTH'(permit_next);
      permit_q  <= permit_next;
    end
  end

  assign permit = permit_q;

  // ==========================================================================
  // Landing queue
  // ==========================================================================

  logic [PTR_WIDTH-1:0]            write_ptr_q;
  logic [PTR_WIDTH-1:0]            read_ptr_q;
  logic [COUNT_WIDTH-1:0]          count_q;
  logic                            queue_empty;
  logic                            queue_push;
  logic                            queue_pop;
  logic [66:0]                     entry_q [QUEUE_DEPTH];

  assign queue_empty = (count_q == '0);
  assign queue_pop   = out_free & ~queue_empty;
  assign queue_push  = arrive & ~(out_free & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (queue_push) begin
        write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? '0 : write_ptr_q + 1'b1;
      end
      if (queue_pop) begin
        read_ptr_q <= (read_ptr_q == LAST_ENTRY) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(queue_push) - COUNT_WIDTH'(queue_pop);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [66:0] word_q;

    clock_gate u_cg (
      .clk        (clk),
      .enable     (queue_push & (write_ptr_q == PTR_WIDTH'(i))),
      .force_open (~rst_n),
      .test_mode  (test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {slot_dest, slot_data};
    end

    assign entry_q[i] = word_q;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic        out_valid_q;
  logic        out_load;
  logic        out_clk;
  logic [66:0] out_word_q;

  // A word once offered is held until taken
  assign out_load = out_free & (~queue_empty | arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= ~queue_empty | arrive;
    end
  end

  clock_gate u_cg_out (
    .clk        (clk),
    .enable     (out_load),
    .force_open (~rst_n),
    .test_mode  (test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word_q <= queue_empty ? {slot_dest, slot_data} : entry_q[read_ptr_q];
  end

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdest  = out_word_q[66:64];
  assign m_axis_tdata  = out_word_q[63:0];

  // ==========================================================================
  // Word count
  // ==========================================================================

  logic        transfer_q;
  logic [31:0] out_words_q;

  // Counted one cycle late, to keep the port's ready off the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q  <= 1'b0;
      out_words_q <= 32'h0;
    end else begin
      transfer_q <= transfer;
      if (transfer_q) begin
        out_words_q <= out_words_q + 32'h1;
      end
    end
  end

  assign out_words = out_words_q;

endmodule
