// ============================================================================
// code_fetch.sv
// AXI4 read master for IRF blocks
// ============================================================================

module code_fetch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  // AXI4 read master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [31:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic [2:0]    m_axi_arid,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [127:0]  m_axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]    m_axi_rresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          m_axi_rlast,
  input  logic [2:0]    m_axi_rid,

  // Grants up the spine, handshake results and request views down
  output logic          grant_valid,
  output logic [2:0]    grant_tile,
  input  logic          fetch_done,
  input  logic          fetch_taken,
  input  logic [2:0]    fetch_tile,
  input  logic [27:0]   fetch_addr,
  input  logic [4:0]    fetch_len,
  input  logic [7:0]    fetch_view,

  // Fill bus
  output logic [7:0]    fill_valid,
  output logic          fill_last,
  output logic          fill_err,
  output logic [127:0]  fill_data,

  output logic [15:0]   rdrop,
  output logic [16:0]   fetch_stat
);

  // ==========================================================================
  // AXI side, R port register
  // ==========================================================================

  logic         rready_q;
  logic         r_valid_q;
  logic [127:0] r_data_q;
  logic         r_err_q;
  logic         r_last_q;
  logic [2:0]   r_id_q;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      rready_q  <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q  <= 1'b1;
      r_valid_q <= m_axi_rvalid & rready_q;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= m_axi_rdata;
    r_err_q  <= m_axi_rresp[1];
    r_last_q <= m_axi_rlast;
    r_id_q   <= m_axi_rid;
  end

  assign m_axi_rready = rready_q;

  // ==========================================================================
  // Tile side, grants and handshake results
  // ==========================================================================

  logic         axi_hold_q;
  logic [7:0]   open_q;
  logic [7:0]   outstanding_q;
  logic         req_valid_q;

  // AXI reset seen one edge after it takes effect, when the R register is
  // already empty, so error beats never meet a routed beat
  always_ff @(posedge clk) begin
    axi_hold_q <= ~axi_rst_n;
  end

  logic         rsp_done_q;
  logic         rsp_taken_q;
  logic [2:0]   rsp_tile_q;
  logic [27:0]  rsp_addr_q;
  logic [4:0]   rsp_len_q;
  logic [7:0]   view_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_done_q <= 1'b0;
      view_q     <= 8'h00;
    end else begin
      rsp_done_q <= fetch_done;
      view_q     <= fetch_view;
    end
  end

  always_ff @(posedge clk) begin
    rsp_taken_q <= fetch_taken;
    rsp_tile_q  <= fetch_tile;
    rsp_addr_q  <= fetch_addr;
    rsp_len_q   <= fetch_len;
  end

  logic         grant_valid_q;
  logic [2:0]   grant_tile_q;
  logic         grant_busy_q;
  logic         doomed_q;
  logic [2:0]   next_tile_q;
  logic [7:0]   eligible;
  logic         can_grant;
  logic         pick_valid;
  logic [2:0]   pick;
  logic         arrival;
  logic         arrival_doomed;
  logic         arrival_open;

  // A tile is granted only once its bursts from before any rst_n have ended
  assign eligible  = view_q & ~open_q & ~outstanding_q;
  assign can_grant = ~grant_busy_q & ~req_valid_q & axi_rst_n & ~axi_hold_q;

  // Round robin, taking the lowest eligible tile at or above the pointer, or
  // else the lowest eligible tile
  logic [7:0] upper_mask;
  logic [7:0] upper;
  logic [7:0] candidates;

  assign upper_mask = 8'hFF << next_tile_q;
  assign upper      = eligible & upper_mask;
  assign candidates = (upper != 8'h00) ? upper : eligible;
  assign pick_valid = (eligible != 8'h00);

  always_comb begin
    pick = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (candidates[n]) begin
        pick = 3'(n);
      end
    end
  end

  // A request taken by a grant that the AXI reset overlapped belongs to the
  // reset and is ended with an error beat
  assign arrival        = rsp_done_q & rsp_taken_q;
  assign arrival_doomed = arrival & (doomed_q | axi_hold_q);
  assign arrival_open   = arrival & ~(doomed_q | axi_hold_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_busy_q  <= 1'b0;
      doomed_q      <= 1'b0;
      next_tile_q   <= 3'd0;
    end else begin
      grant_valid_q <= can_grant & pick_valid;
      if (can_grant & pick_valid) begin
        grant_busy_q <= 1'b1;
        next_tile_q  <= pick + 3'd1;
      end else if (rsp_done_q) begin
        grant_busy_q <= 1'b0;
      end
      doomed_q <= grant_busy_q & ~rsp_done_q & (doomed_q | ~axi_rst_n);
    end
  end

  always_ff @(posedge clk) begin
    grant_tile_q <= pick;
  end

  assign grant_valid = grant_valid_q;
  assign grant_tile  = grant_tile_q;

  // ==========================================================================
  // Tile side, request register and AR issue
  // ==========================================================================

  logic [2:0]   req_tile_q;
  logic [27:0]  req_addr_q;
  logic [4:0]   req_len_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]   page_end;
  // verilator lint_on UNUSEDSIGNAL
  logic         split;
  logic [4:0]   first_len;
  logic         issue;
  logic         ar_valid_q;

  // A block that runs past a 4 KB page is issued as two bursts. The second
  // waits until the first has ended, so an ID never has two outstanding.
  assign page_end  = {1'b0, req_addr_q[7:0]} + {4'b0, req_len_q};
  assign split     = page_end[8];
  assign first_len = split ? ~req_addr_q[4:0] : req_len_q;
  assign issue     = req_valid_q & ~outstanding_q[req_tile_q] & ~ar_valid_q
                   & axi_rst_n & ~axi_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else if (axi_hold_q) begin
      req_valid_q <= 1'b0;
    end else if (arrival_open) begin
      req_valid_q <= 1'b1;
    end else if (issue & ~split) begin
      req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_open) begin
      req_tile_q <= rsp_tile_q;
      req_addr_q <= rsp_addr_q;
      req_len_q  <= rsp_len_q;
    end else if (issue & split) begin
      req_addr_q <= {req_addr_q[27:8] + 20'h1, 8'h00};
      req_len_q  <= page_end[4:0];
    end
  end

  // ==========================================================================
  // AXI side, AR register and bursts outstanding
  // ==========================================================================

  logic [27:0]  ar_addr_q;
  logic [4:0]   ar_len_q;
  logic [2:0]   ar_id_q;
  logic [7:0]   id_hot;
  logic [7:0]   issue_hot;
  logic [7:0]   issued_q;
  logic [7:0]   live;
  logic         burst_end;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (issue) begin
      ar_valid_q <= 1'b1;
    end else if (m_axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_addr_q <= req_addr_q;
      ar_len_q  <= first_len;
      ar_id_q   <= req_tile_q;
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_araddr  = {ar_addr_q, 4'h0};
  assign m_axi_arlen   = {3'b000, ar_len_q};
  assign m_axi_arsize  = 3'b100;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arid    = ar_id_q;

  always_comb begin
    id_hot            = 8'h00;
    id_hot[r_id_q]    = 1'b1;
    issue_hot         = 8'h00;
    issue_hot[req_tile_q] = issue;
  end

  // A beat is judged a cycle after it completed, so an ID whose AR was
  // issued at the edge that took the beat did not have it outstanding
  assign live      = outstanding_q & ~issued_q;
  assign burst_end = r_valid_q & r_last_q & live[r_id_q];

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      outstanding_q <= 8'h00;
      issued_q      <= 8'h00;
    end else begin
      outstanding_q <= (outstanding_q & ~(id_hot & {8{burst_end}})) | issue_hot;
      issued_q      <= issue_hot;
    end
  end

  // ==========================================================================
  // R routing and block state
  // ==========================================================================

  logic         beat_ok;
  logic         drop;
  logic         second_pending;
  logic         block_end;
  logic [7:0]   error_mask;
  logic [7:0]   arrival_hot;

  // Beats of an ID with no block open (bursts left over from rst_n, or
  // strays) are taken and dropped
  assign beat_ok        = r_valid_q & live[r_id_q] & open_q[r_id_q];
  assign drop           = r_valid_q & ~beat_ok;
  assign second_pending = req_valid_q & (req_tile_q == r_id_q);
  assign block_end      = beat_ok & r_last_q & ~second_pending;

  always_comb begin
    arrival_hot             = 8'h00;
    arrival_hot[rsp_tile_q] = 1'b1;
  end

  assign error_mask = ({8{axi_hold_q}} & open_q) | ({8{arrival_doomed}} & arrival_hot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 8'h00;
    end else if (axi_hold_q) begin
      open_q <= 8'h00;
    end else begin
      open_q <= (open_q & ~(id_hot & {8{block_end}})) | ({8{arrival_open}} & arrival_hot);
    end
  end

  assign fill_valid = ({8{beat_ok}} & id_hot) | error_mask;
  assign fill_last  = block_end | (|error_mask);
  assign fill_err   = (beat_ok & r_err_q) | (|error_mask);
  assign fill_data  = r_data_q;

  // ==========================================================================
  // Drop count and status
  // ==========================================================================

  logic [15:0] rdrop_q;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      rdrop_q <= 16'h0000;
    end else if (drop & (rdrop_q != 16'hFFFF)) begin
      rdrop_q <= rdrop_q + 16'h1;
    end
  end

  assign rdrop      = rdrop_q;
  assign fetch_stat = {~axi_rst_n, outstanding_q, open_q};

endmodule
