// ============================================================================
// clock_gate.sv
// Integrated clock gate with reset override and test enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic test_mode,
  output logic gated_clk
);

  logic gate_enable;

  // Open while the domain is in reset, so that gated flops take their reset
  assign gate_enable = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
