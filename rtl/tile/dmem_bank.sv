// ============================================================================
// dmem_bank.sv
// One data memory bank around the 256x32 SRAM
// ============================================================================

module dmem_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic ram_clk;

  // The macro takes a full clock edge whatever ce_in says, so its clock
  // runs only in the cycles that access it.
  clock_gate u_cg_ram (
    .clk        (clk),
    .enable     (enable),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
