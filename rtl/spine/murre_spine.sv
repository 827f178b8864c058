// ============================================================================
// murre_spine.sv
// Shared spine with its foot units and row stages
// ============================================================================

module murre_spine #(
  parameter int SAMPLE_IN_DEPTH  = 4,
  parameter int SAMPLE_OUT_DEPTH = 4,
  parameter int LANDING_DEPTH    = 5
) (
  // Clocks, resets and static inputs
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 m_axi_aresetn,
  input  logic                 ring_rst_n,
  input  logic [3:0]           ring_node_id,

  // AXI4 read master
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  output logic [31:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic [2:0]           m_axi_arid,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,
  input  logic [127:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic [2:0]           m_axi_rid,

  // Sample streams
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [63:0]          s_axis_tdata,
  input  logic [2:0]           s_axis_tdest,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [63:0]          m_axis_tdata,
  output logic [2:0]           m_axis_tdest,

  // Register ring
  input  logic                 ring_in_valid,
  input  logic [63:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [63:0]          ring_out_data,

  // Test
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]           scan_out,

  // Tile ports, indexed by tile
  output logic [7:0]           tile_rst_n,
  input  logic [7:0]           code_req_valid,
  output logic [7:0]           code_req_ready,
  input  logic [7:0][27:0]     code_req_addr,
  input  logic [7:0][4:0]      code_req_len,
  output logic [7:0]           code_fill_valid,
  output logic [7:0][127:0]    code_fill_data,
  output logic [7:0]           code_fill_last,
  output logic [7:0]           code_fill_err,
  output logic [7:0]           samp_in_valid,
  output logic [7:0][63:0]     samp_in_data,
  input  logic [7:0]           samp_in_credit,
  input  logic [7:0]           samp_out_valid,
  input  logic [7:0][63:0]     samp_out_data,
  output logic [7:0]           samp_out_credit,
  output logic [7:0]           reg_req_valid,
  output logic [7:0]           reg_req_write,
  output logic [7:0][7:0]      reg_req_addr,
  output logic [7:0][31:0]     reg_req_wdata,
  input  logic [7:0]           reg_rsp_valid,
  input  logic [7:0][31:0]     reg_rsp_rdata,
  input  logic [7:0]           reg_rsp_err
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axi_rst_n;
  logic ring_side_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (clk),
    .rst_in_n  (m_axi_aresetn),
    .rst_out_n (axi_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_side_rst_n)
  );

  // ==========================================================================
  // Buses between the foot and the row stages
  // ==========================================================================

  // An up bus enters row r at index r and ends above the top row at index
  // 4. A down bus leaves row r at index r.
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0][7:0]   fill_valid;
  logic [4:0]        fill_last;
  logic [4:0]        fill_err;
  logic [4:0][127:0] fill_data;
  logic [4:0][7:0]   req_valid;
  logic [4:0]        req_write;
  logic [4:0][7:0]   req_addr;
  logic [4:0][31:0]  req_wdata;
  logic [4:0]        grant_valid;
  logic [4:0][2:0]   grant_tile;
  logic [4:0]        permit;
  // verilator lint_on UNUSEDSIGNAL

  logic [4:0]        slot_permit;
  logic [4:0]        slot_valid;
  logic [4:0][2:0]   slot_dest;
  logic [4:0][63:0]  slot_data;
  logic [4:0]        rsp_valid;
  logic [4:0][31:0]  rsp_rdata;
  logic [4:0]        rsp_err;
  logic [4:0]        fetch_done;
  logic [4:0]        fetch_taken;
  logic [4:0][2:0]   fetch_tile;
  logic [4:0][27:0]  fetch_addr;
  logic [4:0][4:0]   fetch_len;
  logic [4:0][7:0]   fetch_view;

  logic [7:0]        in_write;
  logic [63:0]       in_write_data;
  logic [7:0]        in_release;

  // Above the top row, slots start empty with the permit that reached it
  assign slot_permit[4] = permit[3];
  assign slot_valid[4]  = 1'b0;
  assign slot_dest[4]   = 3'd0;
  assign slot_data[4]   = 64'h0;
  assign rsp_valid[4]   = 1'b0;
  assign rsp_rdata[4]   = 32'h0;
  assign rsp_err[4]     = 1'b0;
  assign fetch_done[4]  = 1'b0;
  assign fetch_taken[4] = 1'b0;
  assign fetch_tile[4]  = 3'd0;
  assign fetch_addr[4]  = 28'h0;
  assign fetch_len[4]   = 5'd0;
  assign fetch_view[4]  = 8'h00;

  // ==========================================================================
  // Foot, streams
  // ==========================================================================

  logic [31:0] in_words;
  logic [31:0] out_words;

  sample_in #(
    .SAMPLE_IN_DEPTH (SAMPLE_IN_DEPTH)
  ) u_sample_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .write_valid   (in_write),
    .write_data    (in_write_data),
    .release_entry (in_release),
    .in_words      (in_words)
  );

  sample_out #(
    .LANDING_DEPTH (LANDING_DEPTH)
  ) u_sample_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .permit        (permit[0]),
    .slot_permit   (slot_permit[0]),
    .slot_valid    (slot_valid[0]),
    .slot_dest     (slot_dest[0]),
    .slot_data     (slot_data[0]),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .out_words     (out_words)
  );

  // ==========================================================================
  // Foot, code fetch
  // ==========================================================================

  logic [15:0] rdrop;
  logic [16:0] fetch_stat;

  code_fetch u_code_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid),
    .grant_valid   (grant_valid[0]),
    .grant_tile    (grant_tile[0]),
    .fetch_done    (fetch_done[0]),
    .fetch_taken   (fetch_taken[0]),
    .fetch_tile    (fetch_tile[0]),
    .fetch_addr    (fetch_addr[0]),
    .fetch_len     (fetch_len[0]),
    .fetch_view    (fetch_view[0]),
    .fill_valid    (fill_valid[0]),
    .fill_last     (fill_last[0]),
    .fill_err      (fill_err[0]),
    .fill_data     (fill_data[0]),
    .rdrop         (rdrop),
    .fetch_stat    (fetch_stat)
  );

  // ==========================================================================
  // Foot, register ring
  // ==========================================================================

  logic        hs_start;
  logic [48:0] hs_start_data;
  logic [48:0] hs_held_data;
  logic        hs_done;
  logic        hs_failed;
  logic [32:0] hs_rsp_data;
  logic        hs_ready;
  logic        hs_idle;
  logic        core_req;
  logic [48:0] core_req_data;
  logic        core_rsp;
  logic        core_rsp_err;
  logic [31:0] core_rsp_rdata;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hs_start       (hs_start),
    .hs_start_data  (hs_start_data),
    .hs_held_data   (hs_held_data),
    .hs_done        (hs_done),
    .hs_failed      (hs_failed),
    .hs_rsp_data    (hs_rsp_data),
    .hs_ready       (hs_ready),
    .hs_idle        (hs_idle)
  );

  sync_handshake #(
    .REQ_WIDTH (49),
    .RSP_WIDTH (33)
  ) u_handshake (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_start      (hs_start),
    .ring_start_data (hs_start_data),
    .ring_held_data  (hs_held_data),
    .ring_done       (hs_done),
    .ring_failed     (hs_failed),
    .ring_rsp_data   (hs_rsp_data),
    .ring_ready      (hs_ready),
    .ring_idle       (hs_idle),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_req        (core_req),
    .core_req_data   (core_req_data),
    .core_rsp        (core_rsp),
    .core_rsp_data   ({core_rsp_err, core_rsp_rdata})
  );

  reg_master u_reg_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (core_req),
    .req_write      (core_req_data[48]),
    .req_target     (core_req_data[47:40]),
    .req_addr       (core_req_data[39:32]),
    .req_wdata      (core_req_data[31:0]),
    .rsp            (core_rsp),
    .rsp_err        (core_rsp_err),
    .rsp_rdata      (core_rsp_rdata),
    .tile_req_valid (req_valid[0]),
    .tile_req_write (req_write[0]),
    .tile_req_addr  (req_addr[0]),
    .tile_req_wdata (req_wdata[0]),
    .tile_rsp_valid (rsp_valid[0]),
    .tile_rsp_rdata (rsp_rdata[0]),
    .tile_rsp_err   (rsp_err[0]),
    .rdrop          (rdrop),
    .fetch_stat     (fetch_stat),
    .in_words       (in_words),
    .out_words      (out_words)
  );

  // ==========================================================================
  // Row stages
  // ==========================================================================

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [127:0] row_fill_data;
    logic         row_fill_last;
    logic         row_fill_err;
    logic         row_req_write;
    logic [7:0]   row_req_addr;
    logic [31:0]  row_req_wdata;

    spine_row #(
      .ROW              (r),
      .SAMPLE_IN_DEPTH  (SAMPLE_IN_DEPTH),
      .SAMPLE_OUT_DEPTH (SAMPLE_OUT_DEPTH)
    ) u_row (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .axi_rst_n         (axi_rst_n),
      .test_mode         (test_mode),
      .tile_rst_n        (tile_rst_n[2*r +: 2]),
      .code_req_valid    (code_req_valid[2*r +: 2]),
      .code_req_ready    (code_req_ready[2*r +: 2]),
      .code_req_addr     (code_req_addr[2*r +: 2]),
      .code_req_len      (code_req_len[2*r +: 2]),
      .code_fill_valid   (code_fill_valid[2*r +: 2]),
      .code_fill_data    (row_fill_data),
      .code_fill_last    (row_fill_last),
      .code_fill_err     (row_fill_err),
      .samp_in_valid     (samp_in_valid[2*r +: 2]),
      .samp_in_data      (samp_in_data[2*r +: 2]),
      .samp_in_credit    (samp_in_credit[2*r +: 2]),
      .samp_out_valid    (samp_out_valid[2*r +: 2]),
      .samp_out_data     (samp_out_data[2*r +: 2]),
      .samp_out_credit   (samp_out_credit[2*r +: 2]),
      .reg_req_valid     (reg_req_valid[2*r +: 2]),
      .reg_req_write     (row_req_write),
      .reg_req_addr      (row_req_addr),
      .reg_req_wdata     (row_req_wdata),
      .reg_rsp_valid     (reg_rsp_valid[2*r +: 2]),
      .reg_rsp_rdata     (reg_rsp_rdata[2*r +: 2]),
      .reg_rsp_err       (reg_rsp_err[2*r +: 2]),
      .in_write          (in_write[2*r +: 2]),
      .in_write_data     (in_write_data),
      .in_release        (in_release[2*r +: 2]),
      .permit_in         (permit[r]),
      .permit_out        (permit[r+1]),
      .slot_above_permit (slot_permit[r+1]),
      .slot_above_valid  (slot_valid[r+1]),
      .slot_above_dest   (slot_dest[r+1]),
      .slot_above_data   (slot_data[r+1]),
      .slot_below_permit (slot_permit[r]),
      .slot_below_valid  (slot_valid[r]),
      .slot_below_dest   (slot_dest[r]),
      .slot_below_data   (slot_data[r]),
      .fill_in_valid     (fill_valid[r]),
      .fill_in_last      (fill_last[r]),
      .fill_in_err       (fill_err[r]),
      .fill_in_data      (fill_data[r]),
      .fill_out_valid    (fill_valid[r+1]),
      .fill_out_last     (fill_last[r+1]),
      .fill_out_err      (fill_err[r+1]),
      .fill_out_data     (fill_data[r+1]),
      .req_in_valid      (req_valid[r]),
      .req_in_write      (req_write[r]),
      .req_in_addr       (req_addr[r]),
      .req_in_wdata      (req_wdata[r]),
      .req_out_valid     (req_valid[r+1]),
      .req_out_write     (req_write[r+1]),
      .req_out_addr      (req_addr[r+1]),
      .req_out_wdata     (req_wdata[r+1]),
      .rsp_above_valid   (rsp_valid[r+1]),
      .rsp_above_rdata   (rsp_rdata[r+1]),
      .rsp_above_err     (rsp_err[r+1]),
      .rsp_below_valid   (rsp_valid[r]),
      .rsp_below_rdata   (rsp_rdata[r]),
      .rsp_below_err     (rsp_err[r]),
      .grant_in_valid    (grant_valid[r]),
      .grant_in_tile     (grant_tile[r]),
      .grant_out_valid   (grant_valid[r+1]),
      .grant_out_tile    (grant_tile[r+1]),
      .fetch_above_done  (fetch_done[r+1]),
      .fetch_above_taken (fetch_taken[r+1]),
      .fetch_above_tile  (fetch_tile[r+1]),
      .fetch_above_addr  (fetch_addr[r+1]),
      .fetch_above_len   (fetch_len[r+1]),
      .fetch_above_view  (fetch_view[r+1]),
      .fetch_below_done  (fetch_done[r]),
      .fetch_below_taken (fetch_taken[r]),
      .fetch_below_tile  (fetch_tile[r]),
      .fetch_below_addr  (fetch_addr[r]),
      .fetch_below_len   (fetch_len[r]),
      .fetch_below_view  (fetch_view[r])
    );

    // Both tiles of a row share the fill and register request fields
    assign code_fill_data[2*r]   = row_fill_data;
    assign code_fill_data[2*r+1] = row_fill_data;
    assign code_fill_last[2*r]   = row_fill_last;
    assign code_fill_last[2*r+1] = row_fill_last;
    assign code_fill_err[2*r]    = row_fill_err;
    assign code_fill_err[2*r+1]  = row_fill_err;
    assign reg_req_write[2*r]    = row_req_write;
    assign reg_req_write[2*r+1]  = row_req_write;
    assign reg_req_addr[2*r]     = row_req_addr;
    assign reg_req_addr[2*r+1]   = row_req_addr;
    assign reg_req_wdata[2*r]    = row_req_wdata;
    assign reg_req_wdata[2*r+1]  = row_req_wdata;
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  // Chains 0 to 2 on clk, chain 3 on ring_clk, tied off until stitched
  assign scan_out = 4'h0;

endmodule
