// ============================================================================
// ring_node.sv
// Register ring node of the cluster
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_node_id,

  // Ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Crossing
  output logic        hs_start,
  output logic [48:0] hs_start_data,
  input  logic [48:0] hs_held_data,
  input  logic        hs_done,
  input  logic        hs_failed,
  input  logic [32:0] hs_rsp_data,
  input  logic        hs_ready,
  input  logic        hs_idle
);

  // ==========================================================================
  // Incoming word
  // ==========================================================================

  logic        in_request;
  logic        for_us;
  logic        busy;
  logic        take;
  logic        bounce;
  logic        in_write;
  logic [63:0] bounce_word;

  assign in_write   = ring_in_data[62];
  assign in_request = ring_in_valid & ~ring_in_data[63];
  assign for_us     = in_request & (ring_in_data[55:52] == ring_node_id);

  logic txn_q;
  logic rsp_pending_q;

  // Busy from the take until the response has left and the handshake is idle
  assign busy   = txn_q | rsp_pending_q | ~hs_idle;
  assign take   = for_us & ~busy & hs_ready;
  assign bounce = for_us & ~take;

  // Error answer in the request's own slot
  assign bounce_word = {1'b1, in_write, 1'b1, 5'b00000, ring_node_id, 4'h0,
                        ring_in_data[47:32], in_write ? ring_in_data[31:0] : 32'h0};

  assign hs_start      = take & ring_rst_n;
  assign hs_start_data = {in_write, ring_in_data[47:32], ring_in_data[31:0]};

  // ==========================================================================
  // Response
  // ==========================================================================

  logic        held_write;
  logic [15:0] held_target_addr;
  logic [31:0] held_wdata;
  logic        rsp_err_q;
  logic [31:0] rsp_data_q;
  logic        finish;
  logic        finish_err;
  logic        send;
  logic [63:0] rsp_word;

  assign held_write       = hs_held_data[48];
  assign held_target_addr = hs_held_data[47:32];
  assign held_wdata       = hs_held_data[31:0];

  // A response that the handshake finishes after a ring reset belongs to no
  // request of this node and is discarded
  assign finish     = txn_q & (hs_done | hs_failed);
  assign finish_err = ~hs_done | hs_rsp_data[32];

  // The response takes the first empty slot
  assign send = ~ring_in_valid & rsp_pending_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      txn_q         <= 1'b0;
      rsp_pending_q <= 1'b0;
    end else begin
      txn_q         <= (txn_q | take) & ~(hs_done | hs_failed);
      rsp_pending_q <= (rsp_pending_q & ~send) | finish;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (finish) begin
      rsp_err_q  <= finish_err;
      rsp_data_q <= held_write ? held_wdata
                  : finish_err ? 32'h0
                  : hs_rsp_data[31:0];
    end
  end

  assign rsp_word = {1'b1, held_write, rsp_err_q, 5'b00000, ring_node_id, 4'h0,
                     held_target_addr, rsp_data_q};

  // ==========================================================================
  // Outgoing slot
  // ==========================================================================

  logic        out_valid_q;
  logic [63:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= (ring_in_valid & ~take) | send;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data_q <= bounce ? bounce_word
                : send   ? rsp_word
                :          ring_in_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
