// ============================================================================
// stream_source.sv
// AXI4-Stream sample source with per-tile logs
// ============================================================================

module stream_source
  import kpc_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        started,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic [2:0]  tdest
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and logs
  // ==========================================================================

  int          gap_percent = 0;
  bit          watch_ready = 0;   // TREADY must stay 1 while set

  bit [2:0]    queue_dest [$];
  bit [63:0]   queue_data [$];
  bit [63:0]   accepted   [8][$];
  int          accepted_total;
  int          ready_drops;
  int          violations;
  longint      cycle;
  longint      first_accept;
  realtime     first_accept_time;
  longint      accept_cycles [$];
  int          low_edges;
  int          high_edges;
  bit          took_effect;
  prng         random;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random         = new(64'(seed) * 64'd104729 + 64'd5);
    accepted_total = 0;
    ready_drops    = 0;
    violations     = 0;
    cycle          = 0;
    first_accept   = -1;
    low_edges      = 0;
    high_edges     = 0;
    took_effect    = 0;
    tvalid         = 0;
    tdata          = '0;
    tdest          = '0;
  end

  function automatic void send(int dest, bit [63:0] data);
    queue_dest.push_back(3'(dest));
    queue_data.push_back(data);
  endfunction

  function automatic int accepted_between(longint from_cycle, longint to_cycle);
    int count = 0;
    foreach (accept_cycles[i])
      if (accept_cycles[i] >= from_cycle && accept_cycles[i] < to_cycle)
        count++;
    return count;
  endfunction

  function automatic int pending();
    return queue_data.size();
  endfunction

  // Drops the unsent words but the one on the port, which stays until taken
  function automatic void flush();
    bit [2:0]  dest = queue_dest.size() ? queue_dest[0] : 3'd0;
    bit [63:0] data = queue_data.size() ? queue_data[0] : 64'd0;
    bit        keep = tvalid && queue_data.size() > 0;
    queue_dest.delete();
    queue_data.delete();
    if (keep) begin
      queue_dest.push_back(dest);
      queue_data.push_back(data);
    end
  endfunction

  always @(posedge clk) begin
    bit closed;
    cycle++;

    // TREADY is 0 from edge 4 of rst_n until edge 5 of its release
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 5)
        took_effect = 1;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    closed = (!rst_n && low_edges >= 5) || (rst_n && took_effect && high_edges <= 5);
    if (rst_n && high_edges > 5)
      took_effect = 0;
    if (started && closed && tready !== 1'b0) begin
      violations++;
      $display("ERROR: stream_source: s_axis_tready high while rst_n is in effect at %0t", $time);
    end

    if (started && $isunknown(tready)) begin
      violations++;
      $display("ERROR: stream_source: s_axis_tready unknown at %0t", $time);
    end
    if (watch_ready && tready !== 1'b1) begin
      ready_drops++;
      violations++;
      $display("ERROR: stream_source: s_axis_tready fell at %0t", $time);
    end
    if (tvalid && tready === 1'b1) begin
      accepted[tdest].push_back(tdata);
      accepted_total++;
      if (first_accept < 0) begin
        first_accept      = cycle;
        first_accept_time = $realtime;
      end
      accept_cycles.push_back(cycle);
      void'(queue_dest.pop_front());
      void'(queue_data.pop_front());
    end
    // A presented word stays until it is taken
    if (!(tvalid && tready !== 1'b1)) begin
      if (queue_data.size() > 0 && !random.chance(gap_percent)) begin
        tvalid <= 1;
        tdata  <= queue_data[0];
        tdest  <= queue_dest[0];
      end else begin
        tvalid <= 0;
      end
    end
  end

endmodule
