// ============================================================================
// reset_sync.sv
// Reset synchronizer with fan-out register
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic synced_n;
  logic fanout_q;

  // Edges 1 and 2
  sync_cell #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Edge 3, so that the flops behind it take their reset value at edge 4
  always_ff @(posedge clk) begin
    fanout_q <= synced_n;
  end

  assign rst_out_n = fanout_q;

endmodule
