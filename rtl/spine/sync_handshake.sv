// ============================================================================
// sync_handshake.sv
// Four-phase crossing between ring node and register master
// ============================================================================

module sync_handshake #(
  parameter int REQ_WIDTH = 49,
  parameter int RSP_WIDTH = 33
) (
  // Ring side
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_start,
  input  logic [REQ_WIDTH-1:0] ring_start_data,
  output logic [REQ_WIDTH-1:0] ring_held_data,
  output logic                 ring_done,
  output logic                 ring_failed,
  output logic [RSP_WIDTH-1:0] ring_rsp_data,
  output logic                 ring_ready,
  output logic                 ring_idle,

  // Core side
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 core_req,
  output logic [REQ_WIDTH-1:0] core_req_data,
  input  logic                 core_rsp,
  input  logic [RSP_WIDTH-1:0] core_rsp_data
);

  logic                 req_q;
  logic                 ack_q;
  logic                 flag_q;
  logic [REQ_WIDTH-1:0] req_data_q;
  logic [RSP_WIDTH-1:0] rsp_data_q;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic                 req_sync;
  logic                 ack_sync;
  logic                 flag_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  sync_cell #(
    .WIDTH (REQ_WIDTH)
  ) u_sync_req_data (
    .clk (clk),
    .d   (req_data_q),
    .q   (core_req_data)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_sync_flag (
    .clk (ring_clk),
    .d   (flag_q),
    .q   (flag_sync)
  );

  logic                 flag_seen_q;
  logic                 flag_echo;

  sync_cell #(
    .WIDTH (1)
  ) u_sync_echo (
    .clk (clk),
    .d   (flag_seen_q),
    .q   (flag_echo)
  );

  sync_cell #(
    .WIDTH (RSP_WIDTH)
  ) u_sync_rsp_data (
    .clk (ring_clk),
    .d   (rsp_data_q),
    .q   (ring_rsp_data)
  );

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic launch_q;

  // The data are loaded one ring cycle before the request rises and stay
  // until the next start
  always_ff @(posedge ring_clk) begin
    if (ring_start) begin
      req_data_q <= ring_start_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= ring_start;
    end
  end

  // The request falls on the acknowledge, when the core's ready flag falls,
  // or in the ring reset. A request cleared by the ring reset is performed at
  // most once: the core side either has taken it and completes it, or sees
  // the line low for the whole reset and never takes it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n | ack_sync | ~flag_sync) begin
      req_q <= 1'b0;
    end else if (launch_q) begin
      req_q <= 1'b1;
    end
  end

  // Echo of the flag as the ring side has acted on it. It falls at the edge
  // that clears the request, and no request can rise again while it is low.
  always_ff @(posedge ring_clk) begin
    flag_seen_q <= flag_sync;
  end

  assign ring_held_data = req_data_q;
  assign ring_done      = req_q & ack_sync;
  assign ring_failed    = (req_q | launch_q) & ~ack_sync & ~flag_sync;
  assign ring_ready     = flag_sync;
  assign ring_idle      = ~req_q & ~launch_q & ~ack_sync;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic busy_q;
  logic rsp_seen_q;
  logic rsp_held_q;

  // After reset the flag rises only once the ring side has echoed it low and
  // the request line reads low. A request that the ring side launched before
  // it saw the flag fall is then gone, so it is never performed on the reset
  // state, however short the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_q     <= 1'b0;
      busy_q     <= 1'b0;
      rsp_seen_q <= 1'b0;
      rsp_held_q <= 1'b0;
      ack_q      <= 1'b0;
    end else begin
      flag_q     <= flag_q | (~req_sync & ~flag_echo);
      busy_q     <= (busy_q | core_req) & ~(ack_q & ~req_sync);
      rsp_seen_q <= core_rsp;
      rsp_held_q <= rsp_seen_q;
      ack_q      <= rsp_held_q | (ack_q & req_sync);
    end
  end

  // Response data lead the acknowledge by two clk cycles, so with both paths
  // bounded to one clk period the data reach their first stage a clk period
  // ahead of the acknowledge, less the skew between their clocks
  always_ff @(posedge clk) begin
    if (core_rsp) begin
      rsp_data_q <= core_rsp_data;
    end
  end

  assign core_req = flag_q & req_sync & ~busy_q;

endmodule
