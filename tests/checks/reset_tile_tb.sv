// ============================================================================
// reset_tile_tb.sv
// Four-state minimum reset of one tile
// ============================================================================

module reset_tile_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int    RESET_CYCLES = 8;
  localparam int    RUN_CYCLES   = 1000;
  localparam string BENCH        = "fourstate tile";

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #508.625 clk = ~clk;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Tile with idle ports
  // ==========================================================================

  // Valid, ready and credit inputs stay 0 and payloads unknown, as in the
  // cluster bench. The watches are bound into murre_tile, RTL or netlist.
  murre_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        (),
    .code_req_valid  (),
    .code_req_ready  (1'b0),
    .code_req_addr   (),
    .code_req_len    (),
    .code_fill_valid (1'b0),
    .code_fill_data  ('x),
    .code_fill_last  (1'bx),
    .code_fill_err   (1'bx),
    .samp_in_valid   (1'b0),
    .samp_in_data    ('x),
    .samp_in_credit  (),
    .samp_out_valid  (),
    .samp_out_data   (),
    .samp_out_credit (1'b0),
    .reg_req_valid   (1'b0),
    .reg_req_write   (1'bx),
    .reg_req_addr    ('x),
    .reg_req_wdata   ('x),
    .reg_rsp_valid   (),
    .reg_rsp_rdata   (),
    .reg_rsp_err     (),
    .north_in_valid  (1'b0),
    .north_in_data   ('x),
    .north_in_ready  (),
    .north_out_valid (),
    .north_out_data  (),
    .north_out_ready (1'b0),
    .south_in_valid  (1'b0),
    .south_in_data   ('x),
    .south_in_ready  (),
    .south_out_valid (),
    .south_out_data  (),
    .south_out_ready (1'b0)
  );

  // A run that hangs fails
  initial begin
    #20us;
    $error("%s: no result after 20us", BENCH);
    $finish;
  end

  initial begin
    wait (rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_results_pkg::report(BENCH);
    $finish;
  end

endmodule

bind murre_tile tile_reset_watch u_reset_watch (.*);
