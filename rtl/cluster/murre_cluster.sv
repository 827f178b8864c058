// ============================================================================
// murre_cluster.sv
// Eight-tile cluster with spine, tiles and neighbour links
// ============================================================================

module murre_cluster (
  // Clocks, resets and static inputs
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         m_axi_aresetn,
  input  logic         ring_rst_n,
  input  logic [3:0]   ring_node_id,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [2:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic [2:0]   m_axi_rid,

  // Sample streams
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [2:0]   m_axis_tdest,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ==========================================================================
  // Tile port nets, indexed by tile
  // ==========================================================================

  logic [7:0]        tile_rst_n;
  logic [7:0]        code_req_valid;
  logic [7:0]        code_req_ready;
  logic [7:0][27:0]  code_req_addr;
  logic [7:0][4:0]   code_req_len;
  logic [7:0]        code_fill_valid;
  logic [7:0][127:0] code_fill_data;
  logic [7:0]        code_fill_last;
  logic [7:0]        code_fill_err;
  logic [7:0]        samp_in_valid;
  logic [7:0][63:0]  samp_in_data;
  logic [7:0]        samp_in_credit;
  logic [7:0]        samp_out_valid;
  logic [7:0][63:0]  samp_out_data;
  logic [7:0]        samp_out_credit;
  logic [7:0]        reg_req_valid;
  logic [7:0]        reg_req_write;
  logic [7:0][7:0]   reg_req_addr;
  logic [7:0][31:0]  reg_req_wdata;
  logic [7:0]        reg_rsp_valid;
  logic [7:0][31:0]  reg_rsp_rdata;
  logic [7:0]        reg_rsp_err;

  // Link outputs of each tile, whose inputs are its neighbours' outputs.
  // The outputs toward a column end go nowhere.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]        north_in_ready;
  logic [7:0]        north_out_valid;
  logic [7:0][31:0]  north_out_data;
  logic [7:0]        south_in_ready;
  logic [7:0]        south_out_valid;
  logic [7:0][31:0]  south_out_data;
  // verilator lint_on UNUSEDSIGNAL

  // Scan inputs of the tiles, held at 0 unless the chains shift. Their paths
  // from the ports to the far tiles are longer than the functional budget,
  // so no functional path may start at these ports.
  logic [31:0]       tile_scan_in;

  assign tile_scan_in = scan_in[31:0] & {32{scan_en}};

  // ==========================================================================
  // Spine
  // ==========================================================================

  murre_spine u_spine (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .m_axi_aresetn   (m_axi_aresetn),
    .ring_rst_n      (ring_rst_n),
    .ring_node_id    (ring_node_id),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arid      (m_axi_arid),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rid       (m_axi_rid),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tdest    (s_axis_tdest),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tdest    (m_axis_tdest),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[35:32]),
    .scan_out        (scan_out[35:32]),
    .tile_rst_n      (tile_rst_n),
    .code_req_valid  (code_req_valid),
    .code_req_ready  (code_req_ready),
    .code_req_addr   (code_req_addr),
    .code_req_len    (code_req_len),
    .code_fill_valid (code_fill_valid),
    .code_fill_data  (code_fill_data),
    .code_fill_last  (code_fill_last),
    .code_fill_err   (code_fill_err),
    .samp_in_valid   (samp_in_valid),
    .samp_in_data    (samp_in_data),
    .samp_in_credit  (samp_in_credit),
    .samp_out_valid  (samp_out_valid),
    .samp_out_data   (samp_out_data),
    .samp_out_credit (samp_out_credit),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_rdata   (reg_rsp_rdata),
    .reg_rsp_err     (reg_rsp_err)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Row 0, west, placed MY
  murre_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .code_req_valid  (code_req_valid[0]),
    .code_req_ready  (code_req_ready[0]),
    .code_req_addr   (code_req_addr[0]),
    .code_req_len    (code_req_len[0]),
    .code_fill_valid (code_fill_valid[0]),
    .code_fill_data  (code_fill_data[0]),
    .code_fill_last  (code_fill_last[0]),
    .code_fill_err   (code_fill_err[0]),
    .samp_in_valid   (samp_in_valid[0]),
    .samp_in_data    (samp_in_data[0]),
    .samp_in_credit  (samp_in_credit[0]),
    .samp_out_valid  (samp_out_valid[0]),
    .samp_out_data   (samp_out_data[0]),
    .samp_out_credit (samp_out_credit[0]),
    .reg_req_valid   (reg_req_valid[0]),
    .reg_req_write   (reg_req_write[0]),
    .reg_req_addr    (reg_req_addr[0]),
    .reg_req_wdata   (reg_req_wdata[0]),
    .reg_rsp_valid   (reg_rsp_valid[0]),
    .reg_rsp_rdata   (reg_rsp_rdata[0]),
    .reg_rsp_err     (reg_rsp_err[0]),
    .north_in_valid  (south_out_valid[2]),
    .north_in_data   (south_out_data[2]),
    .north_in_ready  (north_in_ready[0]),
    .north_out_valid (north_out_valid[0]),
    .north_out_data  (north_out_data[0]),
    .north_out_ready (south_in_ready[2]),
    .south_in_valid  (1'b0),
    .south_in_data   (32'h0),
    .south_in_ready  (south_in_ready[0]),
    .south_out_valid (south_out_valid[0]),
    .south_out_data  (south_out_data[0]),
    .south_out_ready (1'b0)
  );

  // Row 0, east, placed R0
  murre_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .code_req_valid  (code_req_valid[1]),
    .code_req_ready  (code_req_ready[1]),
    .code_req_addr   (code_req_addr[1]),
    .code_req_len    (code_req_len[1]),
    .code_fill_valid (code_fill_valid[1]),
    .code_fill_data  (code_fill_data[1]),
    .code_fill_last  (code_fill_last[1]),
    .code_fill_err   (code_fill_err[1]),
    .samp_in_valid   (samp_in_valid[1]),
    .samp_in_data    (samp_in_data[1]),
    .samp_in_credit  (samp_in_credit[1]),
    .samp_out_valid  (samp_out_valid[1]),
    .samp_out_data   (samp_out_data[1]),
    .samp_out_credit (samp_out_credit[1]),
    .reg_req_valid   (reg_req_valid[1]),
    .reg_req_write   (reg_req_write[1]),
    .reg_req_addr    (reg_req_addr[1]),
    .reg_req_wdata   (reg_req_wdata[1]),
    .reg_rsp_valid   (reg_rsp_valid[1]),
    .reg_rsp_rdata   (reg_rsp_rdata[1]),
    .reg_rsp_err     (reg_rsp_err[1]),
    .north_in_valid  (south_out_valid[3]),
    .north_in_data   (south_out_data[3]),
    .north_in_ready  (north_in_ready[1]),
    .north_out_valid (north_out_valid[1]),
    .north_out_data  (north_out_data[1]),
    .north_out_ready (south_in_ready[3]),
    .south_in_valid  (1'b0),
    .south_in_data   (32'h0),
    .south_in_ready  (south_in_ready[1]),
    .south_out_valid (south_out_valid[1]),
    .south_out_data  (south_out_data[1]),
    .south_out_ready (1'b0)
  );

  // Row 1, west, placed MY
  murre_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .code_req_valid  (code_req_valid[2]),
    .code_req_ready  (code_req_ready[2]),
    .code_req_addr   (code_req_addr[2]),
    .code_req_len    (code_req_len[2]),
    .code_fill_valid (code_fill_valid[2]),
    .code_fill_data  (code_fill_data[2]),
    .code_fill_last  (code_fill_last[2]),
    .code_fill_err   (code_fill_err[2]),
    .samp_in_valid   (samp_in_valid[2]),
    .samp_in_data    (samp_in_data[2]),
    .samp_in_credit  (samp_in_credit[2]),
    .samp_out_valid  (samp_out_valid[2]),
    .samp_out_data   (samp_out_data[2]),
    .samp_out_credit (samp_out_credit[2]),
    .reg_req_valid   (reg_req_valid[2]),
    .reg_req_write   (reg_req_write[2]),
    .reg_req_addr    (reg_req_addr[2]),
    .reg_req_wdata   (reg_req_wdata[2]),
    .reg_rsp_valid   (reg_rsp_valid[2]),
    .reg_rsp_rdata   (reg_rsp_rdata[2]),
    .reg_rsp_err     (reg_rsp_err[2]),
    .north_in_valid  (south_out_valid[4]),
    .north_in_data   (south_out_data[4]),
    .north_in_ready  (north_in_ready[2]),
    .north_out_valid (north_out_valid[2]),
    .north_out_data  (north_out_data[2]),
    .north_out_ready (south_in_ready[4]),
    .south_in_valid  (north_out_valid[0]),
    .south_in_data   (north_out_data[0]),
    .south_in_ready  (south_in_ready[2]),
    .south_out_valid (south_out_valid[2]),
    .south_out_data  (south_out_data[2]),
    .south_out_ready (north_in_ready[0])
  );

  // Row 1, east, placed R0
  murre_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .code_req_valid  (code_req_valid[3]),
    .code_req_ready  (code_req_ready[3]),
    .code_req_addr   (code_req_addr[3]),
    .code_req_len    (code_req_len[3]),
    .code_fill_valid (code_fill_valid[3]),
    .code_fill_data  (code_fill_data[3]),
    .code_fill_last  (code_fill_last[3]),
    .code_fill_err   (code_fill_err[3]),
    .samp_in_valid   (samp_in_valid[3]),
    .samp_in_data    (samp_in_data[3]),
    .samp_in_credit  (samp_in_credit[3]),
    .samp_out_valid  (samp_out_valid[3]),
    .samp_out_data   (samp_out_data[3]),
    .samp_out_credit (samp_out_credit[3]),
    .reg_req_valid   (reg_req_valid[3]),
    .reg_req_write   (reg_req_write[3]),
    .reg_req_addr    (reg_req_addr[3]),
    .reg_req_wdata   (reg_req_wdata[3]),
    .reg_rsp_valid   (reg_rsp_valid[3]),
    .reg_rsp_rdata   (reg_rsp_rdata[3]),
    .reg_rsp_err     (reg_rsp_err[3]),
    .north_in_valid  (south_out_valid[5]),
    .north_in_data   (south_out_data[5]),
    .north_in_ready  (north_in_ready[3]),
    .north_out_valid (north_out_valid[3]),
    .north_out_data  (north_out_data[3]),
    .north_out_ready (south_in_ready[5]),
    .south_in_valid  (north_out_valid[1]),
    .south_in_data   (north_out_data[1]),
    .south_in_ready  (south_in_ready[3]),
    .south_out_valid (south_out_valid[3]),
    .south_out_data  (south_out_data[3]),
    .south_out_ready (north_in_ready[1])
  );

  // Row 2, west, placed MY
  murre_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .code_req_valid  (code_req_valid[4]),
    .code_req_ready  (code_req_ready[4]),
    .code_req_addr   (code_req_addr[4]),
    .code_req_len    (code_req_len[4]),
    .code_fill_valid (code_fill_valid[4]),
    .code_fill_data  (code_fill_data[4]),
    .code_fill_last  (code_fill_last[4]),
    .code_fill_err   (code_fill_err[4]),
    .samp_in_valid   (samp_in_valid[4]),
    .samp_in_data    (samp_in_data[4]),
    .samp_in_credit  (samp_in_credit[4]),
    .samp_out_valid  (samp_out_valid[4]),
    .samp_out_data   (samp_out_data[4]),
    .samp_out_credit (samp_out_credit[4]),
    .reg_req_valid   (reg_req_valid[4]),
    .reg_req_write   (reg_req_write[4]),
    .reg_req_addr    (reg_req_addr[4]),
    .reg_req_wdata   (reg_req_wdata[4]),
    .reg_rsp_valid   (reg_rsp_valid[4]),
    .reg_rsp_rdata   (reg_rsp_rdata[4]),
    .reg_rsp_err     (reg_rsp_err[4]),
    .north_in_valid  (south_out_valid[6]),
    .north_in_data   (south_out_data[6]),
    .north_in_ready  (north_in_ready[4]),
    .north_out_valid (north_out_valid[4]),
    .north_out_data  (north_out_data[4]),
    .north_out_ready (south_in_ready[6]),
    .south_in_valid  (north_out_valid[2]),
    .south_in_data   (north_out_data[2]),
    .south_in_ready  (south_in_ready[4]),
    .south_out_valid (south_out_valid[4]),
    .south_out_data  (south_out_data[4]),
    .south_out_ready (north_in_ready[2])
  );

  // Row 2, east, placed R0
  murre_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .code_req_valid  (code_req_valid[5]),
    .code_req_ready  (code_req_ready[5]),
    .code_req_addr   (code_req_addr[5]),
    .code_req_len    (code_req_len[5]),
    .code_fill_valid (code_fill_valid[5]),
    .code_fill_data  (code_fill_data[5]),
    .code_fill_last  (code_fill_last[5]),
    .code_fill_err   (code_fill_err[5]),
    .samp_in_valid   (samp_in_valid[5]),
    .samp_in_data    (samp_in_data[5]),
    .samp_in_credit  (samp_in_credit[5]),
    .samp_out_valid  (samp_out_valid[5]),
    .samp_out_data   (samp_out_data[5]),
    .samp_out_credit (samp_out_credit[5]),
    .reg_req_valid   (reg_req_valid[5]),
    .reg_req_write   (reg_req_write[5]),
    .reg_req_addr    (reg_req_addr[5]),
    .reg_req_wdata   (reg_req_wdata[5]),
    .reg_rsp_valid   (reg_rsp_valid[5]),
    .reg_rsp_rdata   (reg_rsp_rdata[5]),
    .reg_rsp_err     (reg_rsp_err[5]),
    .north_in_valid  (south_out_valid[7]),
    .north_in_data   (south_out_data[7]),
    .north_in_ready  (north_in_ready[5]),
    .north_out_valid (north_out_valid[5]),
    .north_out_data  (north_out_data[5]),
    .north_out_ready (south_in_ready[7]),
    .south_in_valid  (north_out_valid[3]),
    .south_in_data   (north_out_data[3]),
    .south_in_ready  (south_in_ready[5]),
    .south_out_valid (south_out_valid[5]),
    .south_out_data  (south_out_data[5]),
    .south_out_ready (north_in_ready[3])
  );

  // Row 3, west, placed MY
  murre_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .code_req_valid  (code_req_valid[6]),
    .code_req_ready  (code_req_ready[6]),
    .code_req_addr   (code_req_addr[6]),
    .code_req_len    (code_req_len[6]),
    .code_fill_valid (code_fill_valid[6]),
    .code_fill_data  (code_fill_data[6]),
    .code_fill_last  (code_fill_last[6]),
    .code_fill_err   (code_fill_err[6]),
    .samp_in_valid   (samp_in_valid[6]),
    .samp_in_data    (samp_in_data[6]),
    .samp_in_credit  (samp_in_credit[6]),
    .samp_out_valid  (samp_out_valid[6]),
    .samp_out_data   (samp_out_data[6]),
    .samp_out_credit (samp_out_credit[6]),
    .reg_req_valid   (reg_req_valid[6]),
    .reg_req_write   (reg_req_write[6]),
    .reg_req_addr    (reg_req_addr[6]),
    .reg_req_wdata   (reg_req_wdata[6]),
    .reg_rsp_valid   (reg_rsp_valid[6]),
    .reg_rsp_rdata   (reg_rsp_rdata[6]),
    .reg_rsp_err     (reg_rsp_err[6]),
    .north_in_valid  (1'b0),
    .north_in_data   (32'h0),
    .north_in_ready  (north_in_ready[6]),
    .north_out_valid (north_out_valid[6]),
    .north_out_data  (north_out_data[6]),
    .north_out_ready (1'b0),
    .south_in_valid  (north_out_valid[4]),
    .south_in_data   (north_out_data[4]),
    .south_in_ready  (south_in_ready[6]),
    .south_out_valid (south_out_valid[6]),
    .south_out_data  (south_out_data[6]),
    .south_out_ready (north_in_ready[4])
  );

  // Row 3, east, placed R0
  murre_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .code_req_valid  (code_req_valid[7]),
    .code_req_ready  (code_req_ready[7]),
    .code_req_addr   (code_req_addr[7]),
    .code_req_len    (code_req_len[7]),
    .code_fill_valid (code_fill_valid[7]),
    .code_fill_data  (code_fill_data[7]),
    .code_fill_last  (code_fill_last[7]),
    .code_fill_err   (code_fill_err[7]),
    .samp_in_valid   (samp_in_valid[7]),
    .samp_in_data    (samp_in_data[7]),
    .samp_in_credit  (samp_in_credit[7]),
    .samp_out_valid  (samp_out_valid[7]),
    .samp_out_data   (samp_out_data[7]),
    .samp_out_credit (samp_out_credit[7]),
    .reg_req_valid   (reg_req_valid[7]),
    .reg_req_write   (reg_req_write[7]),
    .reg_req_addr    (reg_req_addr[7]),
    .reg_req_wdata   (reg_req_wdata[7]),
    .reg_rsp_valid   (reg_rsp_valid[7]),
    .reg_rsp_rdata   (reg_rsp_rdata[7]),
    .reg_rsp_err     (reg_rsp_err[7]),
    .north_in_valid  (1'b0),
    .north_in_data   (32'h0),
    .north_in_ready  (north_in_ready[7]),
    .north_out_valid (north_out_valid[7]),
    .north_out_data  (north_out_data[7]),
    .north_out_ready (1'b0),
    .south_in_valid  (north_out_valid[5]),
    .south_in_data   (north_out_data[5]),
    .south_in_ready  (south_in_ready[7]),
    .south_out_valid (south_out_valid[7]),
    .south_out_data  (south_out_data[7]),
    .south_out_ready (north_in_ready[5])
  );

endmodule
