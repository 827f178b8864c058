// ============================================================================
// reset_cluster_tb.sv
// Four-state minimum reset of the cluster
// ============================================================================

module reset_cluster_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int    RESET_CYCLES = 8;
  localparam int    RUN_CYCLES   = 1000;
  localparam string BENCH        = "fourstate cluster";

  // The spine's flops take their reset at edge 4
  localparam int    EFFECT_EDGE  = 4;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #508.625 clk = ~clk;

  // Asynchronous to clk, with its first rising edge at 2.3 ns
  initial begin
    #2300 ring_clk = 1'b1;
    forever #5000 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Resets, all asserted from time 0
  // ==========================================================================

  logic rst_n         = 1'b0;
  logic m_axi_aresetn = 1'b0;
  logic ring_rst_n    = 1'b0;

  // At power-up the core resets are released only once the ring reset has
  // taken effect, at its fourth edge
  logic ring_reset_in_effect = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    wait (ring_reset_in_effect);
    @(negedge clk);
    rst_n         = 1'b1;
    m_axi_aresetn = 1'b1;
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    ring_reset_in_effect = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Cluster with idle ports
  // ==========================================================================

  // Valid and ready inputs stay 0 and payloads unknown. No transfer ever
  // completes, so a register that misses its reset stays unknown.
  logic        m_axi_arvalid;
  logic        m_axi_rready;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        ring_out_valid;

  murre_cluster dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .m_axi_aresetn  (m_axi_aresetn),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (4'h5),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arid     (),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    ('x),
    .m_axi_rresp    ('x),
    .m_axi_rlast    (1'bx),
    .m_axi_rid      ('x),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   ('x),
    .s_axis_tdest   ('x),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tdest   (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       ()
  );

  // ==========================================================================
  // Watches
  // ==========================================================================

  // Each port holds 0 from edge 4 of its reset until release takes effect
  reset_watch #(.NAME("s_axis_tready"),  .EFFECT_EDGE(EFFECT_EDGE), .HOLDS_ZERO(1'b1))
    u_s_axis_tready  (.clk (clk),      .rst_n (rst_n),         .value (s_axis_tready));
  reset_watch #(.NAME("m_axis_tvalid"),  .EFFECT_EDGE(EFFECT_EDGE), .HOLDS_ZERO(1'b1))
    u_m_axis_tvalid  (.clk (clk),      .rst_n (rst_n),         .value (m_axis_tvalid));
  reset_watch #(.NAME("m_axi_arvalid"),  .EFFECT_EDGE(EFFECT_EDGE), .HOLDS_ZERO(1'b1))
    u_m_axi_arvalid  (.clk (clk),      .rst_n (m_axi_aresetn), .value (m_axi_arvalid));
  reset_watch #(.NAME("m_axi_rready"),   .EFFECT_EDGE(EFFECT_EDGE), .HOLDS_ZERO(1'b1))
    u_m_axi_rready   (.clk (clk),      .rst_n (m_axi_aresetn), .value (m_axi_rready));
  reset_watch #(.NAME("ring_out_valid"), .EFFECT_EDGE(EFFECT_EDGE), .HOLDS_ZERO(1'b1))
    u_ring_out_valid (.clk (ring_clk), .rst_n (ring_rst_n),    .value (ring_out_valid));

  // A run that hangs fails
  initial begin
    #20us;
    $error("%s: no result after 20us", BENCH);
    $finish;
  end

  initial begin
    wait (rst_n && ring_rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_results_pkg::report(BENCH);
    $finish;
  end

endmodule
