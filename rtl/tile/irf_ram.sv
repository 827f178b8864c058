// ============================================================================
// irf_ram.sv
// Instruction register file from two 64x64 macros
// ============================================================================

module irf_ram (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [127:0] write_data
);

  logic read_clk_lo;
  logic read_clk_hi;
  logic write_clk_lo;
  logic write_clk_hi;

  // Read clocks
  // The output holds its word while the read clock is stopped.
  clock_gate u_cg_read_lo (
    .clk        (clk),
    .enable     (read_enable),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (read_clk_lo)
  );

  clock_gate u_cg_read_hi (
    .clk        (clk),
    .enable     (read_enable),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (read_clk_hi)
  );

  // Write clocks
  clock_gate u_cg_write_lo (
    .clk        (clk),
    .enable     (write_enable),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (write_clk_lo)
  );

  clock_gate u_cg_write_hi (
    .clk        (clk),
    .enable     (write_enable),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (write_clk_hi)
  );

  // Bits 63:0
  fakeregfile_64x64 u_ram_lo (
    .rclk      (read_clk_lo),
    .ren_in    (1'b1),
    .raddr_in  (read_addr),
    .rdata_out (read_data[63:0]),
    .wclk      (write_clk_lo),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // Bits 127:64
  fakeregfile_64x64 u_ram_hi (
    .rclk      (read_clk_hi),
    .ren_in    (1'b1),
    .raddr_in  (read_addr),
    .rdata_out (read_data[127:64]),
    .wclk      (write_clk_hi),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
