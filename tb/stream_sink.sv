// ============================================================================
// stream_sink.sv
// AXI4-Stream sample sink and output checker
// ============================================================================

module stream_sink
  import kpc_model_pkg::*;
(
  input  logic        clk,
  input  logic        started,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic [2:0]  tdest
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and logs
  // ==========================================================================

  int          ready_percent = 100;
  bit [63:0]   received [8][$];
  longint      received_cycle [8][$];
  bit [2:0]    received_order [$];
  int          received_total;
  int          violations;
  longint      cycle;
  longint      transfer_cycles [$];
  int          low_edges;
  int          high_edges;
  bit          took_effect;
  bit          holding;
  logic [63:0] held_data;
  logic [2:0]  held_dest;
  prng         random;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random         = new(64'(seed) * 64'd15485863 + 64'd3);
    received_total = 0;
    violations     = 0;
    cycle          = 0;
    holding        = 0;
    low_edges      = 0;
    high_edges     = 0;
    took_effect    = 0;
    tready         = 1;
  end

  function automatic void clear_logs();
    for (int k = 0; k < 8; k++) begin
      received[k].delete();
      received_cycle[k].delete();
    end
    received_order.delete();
    received_total = 0;
    transfer_cycles.delete();
  endfunction

  function automatic int received_between(longint from_cycle, longint to_cycle);
    int count = 0;
    foreach (transfer_cycles[i])
      if (transfer_cycles[i] >= from_cycle && transfer_cycles[i] < to_cycle)
        count++;
    return count;
  endfunction

  function automatic void fail(string text);
    violations++;
    $display("ERROR: stream_sink: %s at %0t", text, $time);
  endfunction

  always @(posedge clk) begin
    bit reset_effect;
    cycle++;

    // TVALID is 0 from edge 4 of rst_n; a held word may then vanish
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 5)
        took_effect = 1;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    reset_effect = (!rst_n && low_edges >= 5) || (rst_n && took_effect && high_edges <= 4);
    if (rst_n && high_edges > 4)
      took_effect = 0;
    if (!rst_n && low_edges >= 5)
      holding = 0;

    if (started) begin
      if ($isunknown(tvalid))
        fail("m_axis_tvalid unknown");
      if (reset_effect && tvalid !== 1'b0)
        fail("m_axis_tvalid high while rst_n is in effect");
      if (holding && !reset_effect) begin
        if (tvalid !== 1'b1)
          fail("m_axis_tvalid fell before m_axis_tready");
        else if (tdata !== held_data || tdest !== held_dest)
          fail("m_axis word changed before m_axis_tready");
      end
      if (tvalid === 1'b1 && tready) begin
        if ($isunknown(tdest) || $isunknown(tdata))
          fail("m_axis word unknown");
        received[tdest].push_back(tdata);
        received_cycle[tdest].push_back(cycle);
        received_order.push_back(tdest);
        received_total++;
        transfer_cycles.push_back(cycle);
      end
      holding   = (tvalid === 1'b1) && !tready;
      held_data = tdata;
      held_dest = tdest;
    end
    tready <= random.chance(ready_percent);
  end

endmodule
