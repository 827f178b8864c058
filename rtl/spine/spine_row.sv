// ============================================================================
// spine_row.sv
// Row stage beside one row of two tiles
// ============================================================================

module spine_row #(
  parameter int ROW              = 0,
  parameter int SAMPLE_IN_DEPTH  = 4,
  parameter int SAMPLE_OUT_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  test_mode,

  // Tiles of this row, west (0) and east (1)
  output logic [1:0]            tile_rst_n,
  input  logic [1:0]            code_req_valid,
  output logic [1:0]            code_req_ready,
  input  logic [1:0][27:0]      code_req_addr,
  input  logic [1:0][4:0]       code_req_len,
  output logic [1:0]            code_fill_valid,
  output logic [127:0]          code_fill_data,
  output logic                  code_fill_last,
  output logic                  code_fill_err,
  output logic [1:0]            samp_in_valid,
  output logic [1:0][63:0]      samp_in_data,
  input  logic [1:0]            samp_in_credit,
  input  logic [1:0]            samp_out_valid,
  input  logic [1:0][63:0]      samp_out_data,
  output logic [1:0]            samp_out_credit,
  output logic [1:0]            reg_req_valid,
  output logic                  reg_req_write,
  output logic [7:0]            reg_req_addr,
  output logic [31:0]           reg_req_wdata,
  input  logic [1:0]            reg_rsp_valid,
  input  logic [1:0][31:0]      reg_rsp_rdata,
  input  logic [1:0]            reg_rsp_err,

  // Input words from the up-bus
  input  logic [1:0]            in_write,
  input  logic [63:0]           in_write_data,
  output logic [1:0]            in_release,

  // Down-bus slots and their permits
  input  logic                  permit_in,
  output logic                  permit_out,
  input  logic                  slot_above_permit,
  input  logic                  slot_above_valid,
  input  logic [2:0]            slot_above_dest,
  input  logic [63:0]           slot_above_data,
  output logic                  slot_below_permit,
  output logic                  slot_below_valid,
  output logic [2:0]            slot_below_dest,
  output logic [63:0]           slot_below_data,

  // Fill bus, of which a row reads the valid bits of its own and higher rows
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            fill_in_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  fill_in_last,
  input  logic                  fill_in_err,
  input  logic [127:0]          fill_in_data,
  output logic [7:0]            fill_out_valid,
  output logic                  fill_out_last,
  output logic                  fill_out_err,
  output logic [127:0]          fill_out_data,

  // Register requests up, responses down
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            req_in_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  req_in_write,
  input  logic [7:0]            req_in_addr,
  input  logic [31:0]           req_in_wdata,
  output logic [7:0]            req_out_valid,
  output logic                  req_out_write,
  output logic [7:0]            req_out_addr,
  output logic [31:0]           req_out_wdata,
  input  logic                  rsp_above_valid,
  input  logic [31:0]           rsp_above_rdata,
  input  logic                  rsp_above_err,
  output logic                  rsp_below_valid,
  output logic [31:0]           rsp_below_rdata,
  output logic                  rsp_below_err,

  // Block request grants up, results and request views down
  input  logic                  grant_in_valid,
  input  logic [2:0]            grant_in_tile,
  output logic                  grant_out_valid,
  output logic [2:0]            grant_out_tile,
  input  logic                  fetch_above_done,
  input  logic                  fetch_above_taken,
  input  logic [2:0]            fetch_above_tile,
  input  logic [27:0]           fetch_above_addr,
  input  logic [4:0]            fetch_above_len,
  input  logic [7:0]            fetch_above_view,
  output logic                  fetch_below_done,
  output logic                  fetch_below_taken,
  output logic [2:0]            fetch_below_tile,
  output logic [27:0]           fetch_below_addr,
  output logic [4:0]            fetch_below_len,
  output logic [7:0]            fetch_below_view
);

  localparam int         FIRST_TILE = 2 * ROW;
  localparam logic [1:0] ROW_CODE   = 2'(ROW);

  // Rows 1 and 3 register the down buses. Rows 0 and 2 merge into the
  // register one row below, which halves the down-bus latency.
  localparam bit DOWN_REG = (ROW % 2) == 1;

  // ==========================================================================
  // Tile reset
  // ==========================================================================

  logic [1:0] tile_rst_n_q;

  always_ff @(posedge clk) begin
    tile_rst_n_q <= {2{rst_n}};
  end

  assign tile_rst_n = tile_rst_n_q;

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  for (genvar j = 0; j < 2; j++) begin : g_in
    sample_in_buffer #(
      .DEPTH (SAMPLE_IN_DEPTH)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .write          (in_write[j]),
      .write_data     (in_write_data),
      .samp_in_valid  (samp_in_valid[j]),
      .samp_in_data   (samp_in_data[j]),
      .samp_in_credit (samp_in_credit[j]),
      .release_entry  (in_release[j])
    );
  end

  // ==========================================================================
  // Output buffers and slot fill
  // ==========================================================================

  logic [1:0]       out_not_empty;
  logic [1:0][63:0] out_head;
  logic [1:0]       out_pop;
  logic             prefer_east_q;
  logic             slot_free;
  logic             pick_east;
  logic             fill_slot;

  for (genvar j = 0; j < 2; j++) begin : g_out
    sample_out_buffer #(
      .DEPTH (SAMPLE_OUT_DEPTH)
    ) u_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .samp_out_valid  (samp_out_valid[j]),
      .samp_out_data   (samp_out_data[j]),
      .samp_out_credit (samp_out_credit[j]),
      .pop             (out_pop[j]),
      .not_empty       (out_not_empty[j]),
      .head_data       (out_head[j])
    );
  end

  // A permitted slot that arrives empty takes a word of this row, the two
  // tiles taking turns
  assign slot_free  = slot_above_permit & ~slot_above_valid;
  assign pick_east  = out_not_empty[1] & (prefer_east_q | ~out_not_empty[0]);
  assign fill_slot  = slot_free & (|out_not_empty);
  assign out_pop[0] = fill_slot & ~pick_east;
  assign out_pop[1] = fill_slot & pick_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_east_q <= 1'b0;
    end else if (fill_slot) begin
      prefer_east_q <= ~pick_east;
    end
  end

  logic        slot_permit_merged;
  logic        slot_valid_merged;
  logic [2:0]  slot_dest_merged;
  logic [63:0] slot_data_merged;

  assign slot_permit_merged = slot_above_permit;
  assign slot_valid_merged  = slot_above_valid | fill_slot;
  assign slot_dest_merged   = fill_slot ? {ROW_CODE, pick_east} : slot_above_dest;
  assign slot_data_merged   = fill_slot ? out_head[pick_east] : slot_above_data;

  // ==========================================================================
  // Fill bus
  // ==========================================================================

  logic [7:0]   fill_valid_q;
  logic         fill_last_q;
  logic         fill_err_q;
  logic [127:0] fill_data_q;

  // Only the valid bits of this row and the rows above are kept
  for (genvar k = 0; k < 8; k++) begin : g_fill_valid
    if (k >= FIRST_TILE) begin : g_kept
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fill_valid_q[k] <= 1'b0;
        end else begin
          fill_valid_q[k] <= fill_in_valid[k];
        end
      end
    end else begin : g_none
      assign fill_valid_q[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    fill_last_q <= fill_in_last;
    fill_err_q  <= fill_in_err;
    fill_data_q <= fill_in_data;
  end

  assign code_fill_valid = fill_valid_q[FIRST_TILE +: 2];
  assign code_fill_data  = fill_data_q;
  assign code_fill_last  = fill_last_q;
  assign code_fill_err   = fill_err_q;

  assign fill_out_valid = fill_valid_q;
  assign fill_out_last  = fill_last_q;
  assign fill_out_err   = fill_err_q;
  assign fill_out_data  = fill_data_q;

  // ==========================================================================
  // Register requests
  // ==========================================================================

  logic [7:0]  req_valid_q;
  logic        req_write_q;
  logic [7:0]  req_addr_q;
  logic [31:0] req_wdata_q;

  for (genvar k = 0; k < 8; k++) begin : g_req_valid
    if (k >= FIRST_TILE) begin : g_kept
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          req_valid_q[k] <= 1'b0;
        end else begin
          req_valid_q[k] <= req_in_valid[k];
        end
      end
    end else begin : g_none
      assign req_valid_q[k] = 1'b0;
    end
  end

  // The master holds these fields for the whole access
  always_ff @(posedge clk) begin
    req_write_q <= req_in_write;
    req_addr_q  <= req_in_addr;
    req_wdata_q <= req_in_wdata;
  end

  assign reg_req_valid = req_valid_q[FIRST_TILE +: 2];
  assign reg_req_write = req_write_q;
  assign reg_req_addr  = req_addr_q;
  assign reg_req_wdata = req_wdata_q;

  assign req_out_valid = req_valid_q;
  assign req_out_write = req_write_q;
  assign req_out_addr  = req_addr_q;
  assign req_out_wdata = req_wdata_q;

  logic        rsp_own_q;
  logic        rsp_east_q;
  logic        rsp_valid_merged;
  logic [31:0] rsp_rdata_merged;
  logic        rsp_err_merged;

  // The response select is set by the request on its way to the tile, so
  // the tile's late response pins see one mux level only. A request that
  // passes on to a row above clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_own_q  <= 1'b0;
      rsp_east_q <= 1'b0;
    end else if (|req_valid_q) begin
      rsp_own_q  <= |req_valid_q[FIRST_TILE +: 2];
      rsp_east_q <= req_valid_q[FIRST_TILE + 1];
    end
  end

  // One access is in flight at a time, so at most one response is valid
  assign rsp_valid_merged = (|reg_rsp_valid) | rsp_above_valid;
  assign rsp_rdata_merged = rsp_own_q ? reg_rsp_rdata[rsp_east_q] : rsp_above_rdata;
  assign rsp_err_merged   = rsp_own_q ? reg_rsp_err[rsp_east_q] : rsp_above_err;

  // ==========================================================================
  // Block request handshake
  // ==========================================================================

  logic [1:0] grant_hit;
  logic [1:0] ready_q;
  logic       probe_q;
  logic       grant_valid_q;
  logic [2:0] grant_tile_q;

  assign grant_hit[0] = grant_in_valid & (grant_in_tile == {ROW_CODE, 1'b0});
  assign grant_hit[1] = grant_in_valid & (grant_in_tile == {ROW_CODE, 1'b1});

  // No request is taken while the AXI reset is in effect. The probe still
  // reports the grant, so that the foot can retire it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
      probe_q <= 1'b0;
    end else begin
      ready_q <= grant_hit & {2{axi_rst_n}};
      probe_q <= |grant_hit;
    end
  end

  assign code_req_ready = ready_q;

  if (ROW < 3) begin : g_grant_pass
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid_q <= 1'b0;
      end else begin
        grant_valid_q <= grant_in_valid & ~(|grant_hit);
      end
    end

    always_ff @(posedge clk) begin
      grant_tile_q <= grant_in_tile;
    end
  end else begin : g_grant_end
    assign grant_valid_q = 1'b0;
    assign grant_tile_q  = 3'd0;
  end

  assign grant_out_valid = grant_valid_q;
  assign grant_out_tile  = grant_tile_q;

  logic        fetch_done_merged;
  logic        fetch_taken_merged;
  logic [2:0]  fetch_tile_merged;
  logic [27:0] fetch_addr_merged;
  logic [4:0]  fetch_len_merged;
  logic [7:0]  fetch_view_merged;
  logic        own_east;

  // The result of a grant is sampled at the edge of the handshake, together
  // with the request views, so the foot never sees a view older than the
  // result.
  assign own_east           = ready_q[1];
  assign fetch_done_merged  = probe_q | fetch_above_done;
  assign fetch_taken_merged = probe_q ? |(ready_q & code_req_valid) : fetch_above_taken;
  assign fetch_tile_merged  = probe_q ? {ROW_CODE, own_east} : fetch_above_tile;
  assign fetch_addr_merged  = probe_q ? code_req_addr[own_east] : fetch_above_addr;
  assign fetch_len_merged   = probe_q ? code_req_len[own_east] : fetch_above_len;

  always_comb begin
    fetch_view_merged = fetch_above_view;
    fetch_view_merged[FIRST_TILE +: 2] = code_req_valid & ~ready_q;
  end

  // ==========================================================================
  // Down-bus registers
  // ==========================================================================

  if (DOWN_REG) begin : g_down_reg
    logic        slot_permit_q;
    logic        slot_valid_q;
    logic [2:0]  slot_dest_q;
    logic [63:0] slot_data_q;
    logic        rsp_valid_q;
    logic [31:0] rsp_rdata_q;
    logic        rsp_err_q;
    logic        fetch_done_q;
    logic        fetch_taken_q;
    logic [2:0]  fetch_tile_q;
    logic [27:0] fetch_addr_q;
    logic [4:0]  fetch_len_q;
    logic [7:0]  fetch_view_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_permit_q <= 1'b0;
        slot_valid_q  <= 1'b0;
        rsp_valid_q   <= 1'b0;
        fetch_done_q  <= 1'b0;
        fetch_view_q  <= 8'h00;
      end else begin
        slot_permit_q <= slot_permit_merged;
        slot_valid_q  <= slot_valid_merged;
        rsp_valid_q   <= rsp_valid_merged;
        fetch_done_q  <= fetch_done_merged;
        fetch_view_q  <= fetch_view_merged;
      end
    end

    always_ff @(posedge clk) begin
      slot_dest_q   <= slot_dest_merged;
      slot_data_q   <= slot_data_merged;
      rsp_rdata_q   <= rsp_rdata_merged;
      rsp_err_q     <= rsp_err_merged;
      fetch_taken_q <= fetch_taken_merged;
      fetch_tile_q  <= fetch_tile_merged;
      fetch_addr_q  <= fetch_addr_merged;
      fetch_len_q   <= fetch_len_merged;
    end

    assign slot_below_permit = slot_permit_q;
    assign slot_below_valid  = slot_valid_q;
    assign slot_below_dest   = slot_dest_q;
    assign slot_below_data   = slot_data_q;
    assign rsp_below_valid   = rsp_valid_q;
    assign rsp_below_rdata   = rsp_rdata_q;
    assign rsp_below_err     = rsp_err_q;
    assign fetch_below_done  = fetch_done_q;
    assign fetch_below_taken = fetch_taken_q;
    assign fetch_below_tile  = fetch_tile_q;
    assign fetch_below_addr  = fetch_addr_q;
    assign fetch_below_len   = fetch_len_q;
    assign fetch_below_view  = fetch_view_q;
  end else begin : g_down_wire
    assign slot_below_permit = slot_permit_merged;
    assign slot_below_valid  = slot_valid_merged;
    assign slot_below_dest   = slot_dest_merged;
    assign slot_below_data   = slot_data_merged;
    assign rsp_below_valid   = rsp_valid_merged;
    assign rsp_below_rdata   = rsp_rdata_merged;
    assign rsp_below_err     = rsp_err_merged;
    assign fetch_below_done  = fetch_done_merged;
    assign fetch_below_taken = fetch_taken_merged;
    assign fetch_below_tile  = fetch_tile_merged;
    assign fetch_below_addr  = fetch_addr_merged;
    assign fetch_below_len   = fetch_len_merged;
    assign fetch_below_view  = fetch_view_merged;
  end

  // ==========================================================================
  // Slot permits up
  // ==========================================================================

  // Row 1 registers the permit on its way to row 3, which starts the slot
  if (ROW == 1) begin : g_permit_reg
    logic permit_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        permit_q <= 1'b0;
      end else begin
        permit_q <= permit_in;
      end
    end

    assign permit_out = permit_q;
  end else begin : g_permit_wire
    assign permit_out = permit_in;
  end

endmodule
