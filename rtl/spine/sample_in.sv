// ============================================================================
// sample_in.sv
// Input stream port, claim counts and up-bus
// ============================================================================

module sample_in #(
  parameter int SAMPLE_IN_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             port_rst_n,
  // verilator lint_on UNUSEDSIGNAL

  // AXI4-Stream input
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [63:0]      s_axis_tdata,
  input  logic [2:0]       s_axis_tdest,

  // Buffer writes in the row stages
  output logic [7:0]       write_valid,
  output logic [63:0]      write_data,

  // Entries freed in the row stages
  input  logic [7:0]       release_entry,

  output logic [31:0]      in_words
);

  localparam int COUNT_WIDTH = $clog2(SAMPLE_IN_DEPTH + 1);

  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(SAMPLE_IN_DEPTH);

  logic accept;

  assign accept = s_axis_tvalid & s_axis_tready;

  // ==========================================================================
  // Port register and up-bus
  // ==========================================================================

  // Stage 0 is the port register (acceptance edge), stage 3 feeds the
  // buffer write at the fourth edge. Every row writes from stage 3, so the
  // latency is the same for every tile.
  logic [3:0]       stage_valid_q;
  logic [3:0][2:0]  stage_dest_q;
  logic [3:0][63:0] stage_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 4'b0000;
    end else begin
      stage_valid_q <= {stage_valid_q[2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_dest_q <= {stage_dest_q[2:0], s_axis_tdest};
    stage_data_q <= {stage_data_q[2:0], s_axis_tdata};
  end

  always_comb begin
    write_valid = 8'h00;
    write_valid[stage_dest_q[3]] = stage_valid_q[3];
  end

  assign write_data = stage_data_q[3];

  // ==========================================================================
  // Claim counts and ready
  // ==========================================================================

  // Releases of rows 2 and 3 pass one relay register on their way down
  logic [7:4] release_relay_q;
  logic [7:0] release_at_foot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_relay_q <= 4'h0;
    end else begin
      release_relay_q <= release_entry[7:4];
    end
  end

  assign release_at_foot = {release_relay_q, release_entry[3:0]};

  logic [7:0][COUNT_WIDTH-1:0] free_q;
  logic [7:0][COUNT_WIDTH-1:0] free_next;
  logic [7:0]                  claim;
  logic [7:0]                  room;
  logic                        run_q;
  logic                        ready_q;

  always_comb begin
    claim = 8'h00;
    claim[s_axis_tdest] = accept;
  end

  for (genvar k = 0; k < 8; k++) begin : g_claim
    assign free_next[k] = free_q[k] - COUNT_WIDTH'(claim[k]) + COUNT_WIDTH'(release_at_foot[k]);
    assign room[k]      = (free_next[k] != '0);
  end

  // Ready for the next cycle only if every tile keeps an unclaimed entry
  // after this cycle's word. The run flag holds ready low for one edge after
  // release, while the counts leave their reset value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q  <= {8{FULL_COUNT}};
      run_q   <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      free_q  <= free_next;
      run_q   <= 1'b1;
      ready_q <= run_q & (&room);
    end
  end

  assign s_axis_tready = ready_q;

  // ==========================================================================
  // Word count
  // ==========================================================================

  logic [31:0] in_words_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_words_q <= 32'h0;
    end else if (stage_valid_q[0]) begin
      in_words_q <= in_words_q + 32'h1;
    end
  end

  assign in_words = in_words_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every accepted word is written into its own tile's buffer exactly four
  // cycles later, and no other word is written. The checks also wait for the
  // cluster's reset port, because the synchronized reset is not yet known to
  // be asserted in the first cycles after power-up.
  a_write_latency : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !$past(accept, 4)
    || ((write_valid == (8'h01 << $past(s_axis_tdest, 4))) && (write_data == $past(s_axis_tdata, 4)))
  );

  a_write_source : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    (write_valid == 8'h00) || $past(accept, 4)
  );

endmodule
