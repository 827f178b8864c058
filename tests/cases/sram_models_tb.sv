// ============================================================================
// sram_models_tb.sv
// Self-checking test of the two SRAM macro models
// ============================================================================

module sram_models_tb;

  logic clk;

  initial begin
    clk = 1'b0;
  end

  always #500ps clk = ~clk;

  int errors = 0;

  // ==========================================================================
  // Data bank model
  // ==========================================================================

  logic [31:0] ram_rd_out;
  logic [7:0]  ram_addr_in;
  logic        ram_we_in;
  logic [31:0] ram_wd_in;
  logic        ram_ce_in;

  fakeram7_256x32 u_ram (
    .rd_out  (ram_rd_out),
    .addr_in (ram_addr_in),
    .we_in   (ram_we_in),
    .wd_in   (ram_wd_in),
    .clk     (clk),
    .ce_in   (ram_ce_in)
  );

  // Inputs change on the falling edge, away from the sampling edge
  task automatic ram_cycle(input logic ce, input logic we, input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    ram_ce_in   = ce;
    ram_we_in   = we;
    ram_addr_in = addr;
    ram_wd_in   = data;
    @(negedge clk);
    ram_ce_in = 1'b0;
    ram_we_in = 1'b0;
  endtask

  task automatic ram_expect(input logic [31:0] expected, input string what);
    if (ram_rd_out !== expected) begin
      $display("FAIL: fakeram7_256x32 %s: rd_out %h, expected %h", what, ram_rd_out, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // IRF register file model
  // ==========================================================================

  logic [63:0] rf_rdata_out;
  logic        rf_ren_in;
  logic [5:0]  rf_raddr_in;
  logic        rf_wen_in;
  logic [5:0]  rf_waddr_in;
  logic [63:0] rf_wdata_in;
  logic [63:0] rf_wmask_in;

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .ren_in    (rf_ren_in),
    .raddr_in  (rf_raddr_in),
    .rdata_out (rf_rdata_out),
    .wclk      (clk),
    .wen_in    (rf_wen_in),
    .waddr_in  (rf_waddr_in),
    .wdata_in  (rf_wdata_in),
    .wmask_in  (rf_wmask_in)
  );

  task automatic rf_cycle(input logic wen, input logic [5:0] waddr, input logic [63:0] wdata,
                          input logic [63:0] wmask, input logic ren, input logic [5:0] raddr);
    @(negedge clk);
    rf_wen_in   = wen;
    rf_waddr_in = waddr;
    rf_wdata_in = wdata;
    rf_wmask_in = wmask;
    rf_ren_in   = ren;
    rf_raddr_in = raddr;
    @(negedge clk);
    rf_wen_in = 1'b0;
    rf_ren_in = 1'b0;
  endtask

  task automatic rf_expect(input logic [63:0] expected, input string what);
    if (rf_rdata_out !== expected) begin
      $display("FAIL: fakeregfile_64x64 %s: rdata_out %h, expected %h", what, rf_rdata_out, expected);
      errors++;
    end
  endtask

  localparam logic [63:0] ALL = {64{1'b1}};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    ram_ce_in   = 1'b0;
    ram_we_in   = 1'b0;
    ram_addr_in = '0;
    ram_wd_in   = '0;
    rf_ren_in   = 1'b0;
    rf_raddr_in = '0;
    rf_wen_in   = 1'b0;
    rf_waddr_in = '0;
    rf_wdata_in = '0;
    rf_wmask_in = '0;

    // Data bank: a second write replaces the word, it is not merged into it
    ram_cycle(1'b1, 1'b1, 8'h12, 32'hA5A5_0F0F);
    ram_cycle(1'b1, 1'b1, 8'h12, 32'h5A5A_F0F0);
    ram_cycle(1'b1, 1'b1, 8'h34, 32'h1234_5678);
    ram_cycle(1'b1, 1'b0, 8'h12, 32'h0);
    ram_expect(32'h5A5A_F0F0, "load after two stores");
    ram_cycle(1'b1, 1'b0, 8'h34, 32'h0);
    ram_expect(32'h1234_5678, "load of a second word");

    // The read register holds through a write cycle and an idle cycle
    ram_cycle(1'b1, 1'b1, 8'h12, 32'h0BAD_CAFE);
    ram_expect(32'h1234_5678, "rd_out across a write");
    ram_cycle(1'b0, 1'b0, 8'h12, 32'h0);
    ram_expect(32'h1234_5678, "rd_out across an idle cycle");
    ram_cycle(1'b1, 1'b0, 8'h12, 32'h0);
    ram_expect(32'h0BAD_CAFE, "load on a later cycle");

    // Register file: store then load
    rf_cycle(1'b1, 6'd5, 64'hDEAD_BEEF_0123_4567, ALL, 1'b0, 6'd0);
    rf_cycle(1'b0, 6'd0, 64'h0, 64'h0, 1'b1, 6'd5);
    rf_expect(64'hDEAD_BEEF_0123_4567, "load after store");

    // Masked write changes only the bits under the mask
    rf_cycle(1'b1, 6'd5, 64'h0000_0000_FFFF_FFFF, 64'h0000_0000_FFFF_0000, 1'b0, 6'd0);
    rf_cycle(1'b0, 6'd0, 64'h0, 64'h0, 1'b1, 6'd5);
    rf_expect(64'hDEAD_BEEF_FFFF_4567, "masked write");

    // A full-mask write replaces the word
    rf_cycle(1'b1, 6'd9, 64'hFFFF_0000_FFFF_0000, ALL, 1'b0, 6'd0);
    rf_cycle(1'b1, 6'd9, 64'h1111_2222_3333_4444, ALL, 1'b0, 6'd0);
    rf_cycle(1'b0, 6'd0, 64'h0, 64'h0, 1'b1, 6'd9);
    rf_expect(64'h1111_2222_3333_4444, "replace by a second write");

    // A read at the edge of a write to the same word returns the old word,
    // and a read on a later cycle the new one
    rf_cycle(1'b1, 6'd9, 64'h5555_6666_7777_8888, ALL, 1'b1, 6'd9);
    rf_expect(64'h1111_2222_3333_4444, "read at the writing edge");
    rf_cycle(1'b0, 6'd0, 64'h0, 64'h0, 1'b1, 6'd9);
    rf_expect(64'h5555_6666_7777_8888, "read on a later cycle");

    // The read register holds while the read is disabled
    rf_cycle(1'b1, 6'd9, 64'h0, ALL, 1'b0, 6'd9);
    rf_expect(64'h5555_6666_7777_8888, "rdata_out with the read disabled");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  end

endmodule
