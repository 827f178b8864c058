// ============================================================================
// irf_ram.sv
// Instruction register file from two 64x64 macros
// ============================================================================

module irf_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [127:0] write_data
);

  // Bits 63:0
  fakeregfile_64x64 u_ram_lo (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // Bits 127:64
  fakeregfile_64x64 u_ram_hi (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
