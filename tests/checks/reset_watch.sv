// ============================================================================
// reset_watch.sv
// One control output checked from reset on
// ============================================================================

module reset_watch #(
  parameter string NAME        = "",
  parameter int    EFFECT_EDGE = 4,
  parameter bit    HOLDS_ZERO  = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic value
);

  import reset_results_pkg::*;

  // Edge 1 is the first rising edge that samples the reset low, and release
  // is counted the same way
  int asserted_edges = 0;
  int released_edges = 0;
  int faults         = 0;

  initial watches++;

  always @(posedge clk) begin
    if (asserted_edges > 0 || rst_n === 1'b0) begin
      asserted_edges++;
    end
    if (asserted_edges > 0 && rst_n === 1'b1) begin
      released_edges++;
    end
    if (asserted_edges == EFFECT_EDGE) begin
      armed++;
    end
  end

  // Sampled half a cycle after each edge, clear of the edge's own updates
  always @(negedge clk) begin
    if (asserted_edges >= EFFECT_EDGE) begin
      samples++;
      if ($isunknown(value)) begin
        unknown++;
        if (faults++ == 0) begin
          $error("fourstate: %s is %b after edge %0d of the reset (%m)", NAME, value, asserted_edges);
        end
      end else if (HOLDS_ZERO && released_edges < EFFECT_EDGE && value !== 1'b0) begin
        wrong_value++;
        if (faults++ == 0) begin
          $error("fourstate: %s is %b in reset, after edge %0d (%m)", NAME, value, asserted_edges);
        end
      end
    end
  end

endmodule
