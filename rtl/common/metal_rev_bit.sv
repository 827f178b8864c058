// ============================================================================
// metal_rev_bit.sv
// One bit of a metal revision field, from a tie-high and a tie-low side by side
// ============================================================================
// Both tie cells are always present and the bit's net joins one of them, so
// that a change of revision moves one connection in metal and leaves the
// cells, their places and the base layers as they are. VALUE selects the cell
// that drives the bit at this revision. The cells are kept through synthesis
// and layout (the netlist keeps the instance names u_high and u_low).

module metal_rev_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic bit_o
);

  logic tie_high;
  logic tie_low;

  (* keep *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (tie_high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (tie_low)
  );

  assign bit_o = VALUE ? tie_high : tie_low;

endmodule
