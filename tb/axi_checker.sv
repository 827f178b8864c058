// ============================================================================
// axi_checker.sv
// AXI4 read channel protocol checker
// ============================================================================

module axi_checker (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         started,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [2:0]   arid,

  input  logic         rvalid,
  input  logic         rready,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic [2:0]   rid
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  int          violations;
  int          stray_expected;   // beats with no burst that the test sends on purpose
  int          strays;
  int          ar_total;
  int          outstanding [8];
  int          beats_left  [8][$];
  bit [31:0]   next_address[8];
  int          low_edges;
  int          high_edges;
  bit          took_effect;

  bit          hold_ar;
  logic [31:0] held_addr;
  logic [7:0]  held_len;
  logic [2:0]  held_size;
  logic [1:0]  held_burst;
  logic [2:0]  held_id;
  bit          hold_r;
  logic [127:0] held_rdata;
  logic [1:0]  held_rresp;
  logic        held_rlast;
  logic [2:0]  held_rid;

  initial begin
    violations     = 0;
    stray_expected = 0;
    strays         = 0;
    ar_total       = 0;
    low_edges      = 0;
    high_edges     = 0;
    took_effect    = 0;
    hold_ar        = 0;
    hold_r         = 0;
    for (int i = 0; i < 8; i++)
      outstanding[i] = 0;
  end

  function automatic void fail(string text);
    violations++;
    $display("ERROR: axi_checker: %s at %0t", text, $time);
  endfunction

  // ==========================================================================
  // Checks at every edge, on the values before it
  // ==========================================================================

  always @(posedge clk) begin
    bit in_effect;

    // AXI reset edges: the fan-out flop takes its value at edge 4
    if (!aresetn) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 5)
        took_effect = 1;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    in_effect = (!aresetn && low_edges >= 5) || (aresetn && took_effect && high_edges <= 4);
    if (aresetn && high_edges > 4)
      took_effect = 0;

    if (started) begin

      // Known controls
      if ($isunknown(arvalid) || $isunknown(rready))
        fail("ARVALID or RREADY unknown");

      // Reset rules
      if (in_effect) begin
        if (arvalid !== 1'b0)
          fail("ARVALID high while the AXI reset is in effect");
        if (rready !== 1'b0)
          fail("RREADY high while the AXI reset is in effect");
      end else if (rready !== 1'b1) begin
        fail("RREADY low outside the AXI reset");
      end
      if (!aresetn && low_edges >= 2) begin
        for (int i = 0; i < 8; i++) begin
          outstanding[i] = 0;
          beats_left[i].delete();
        end
        hold_ar = 0;
        hold_r  = 0;
      end

      // Address channel stability
      if (hold_ar && !in_effect) begin
        if (arvalid !== 1'b1)
          fail("ARVALID fell before ARREADY");
        else if (araddr !== held_addr || arlen !== held_len || arsize !== held_size ||
                 arburst !== held_burst || arid !== held_id)
          fail("AR payload changed before ARREADY");
      end

      // Address channel content and ID rules
      if (arvalid === 1'b1 && !in_effect) begin
        if (arsize !== 3'b100)
          fail($sformatf("ARSIZE %0d", arsize));
        if (arburst !== 2'b01)
          fail($sformatf("ARBURST %0d", arburst));
        if (araddr[3:0] !== 4'd0)
          fail($sformatf("ARADDR %08h not aligned", araddr));
        if (arlen > 8'd31)
          fail($sformatf("ARLEN %0d over 31", arlen));
        if (32'(araddr[11:0]) + (32'(arlen) + 1) * 16 > 32'd4096)
          fail($sformatf("burst at %08h of %0d beats crosses 4 KB", araddr, arlen + 1));
        if (arready === 1'b1) begin
          ar_total++;
          if (outstanding[arid] != 0 && !(araddr[11:0] == 12'd0 && araddr == next_address[arid]))
            fail($sformatf("AR on ID %0d while its burst is outstanding", arid));
          outstanding[arid]++;
          beats_left[arid].push_back(int'(arlen) + 1);
          next_address[arid] = araddr + (32'(arlen) + 1) * 16;
        end
      end
      hold_ar    = (arvalid === 1'b1) && (arready !== 1'b1) && !in_effect;
      held_addr  = araddr;
      held_len   = arlen;
      held_size  = arsize;
      held_burst = arburst;
      held_id    = arid;

      // Read data channel, the slave's side
      if (hold_r && aresetn) begin
        if (rvalid !== 1'b1)
          fail("RVALID fell before RREADY");
        else if (rdata !== held_rdata || rresp !== held_rresp || rlast !== held_rlast || rid !== held_rid)
          fail("R payload changed before RREADY");
      end
      if (rvalid === 1'b1 && rready === 1'b1 && aresetn) begin
        if (outstanding[rid] == 0) begin
          strays++;
          if (strays > stray_expected)
            fail($sformatf("R beat on ID %0d with no burst outstanding", rid));
        end else begin
          beats_left[rid][0]--;
          if ((beats_left[rid][0] == 0) !== (rlast === 1'b1))
            fail($sformatf("RLAST %0b on ID %0d with %0d beats left", rlast, rid, beats_left[rid][0]));
          if (beats_left[rid][0] == 0) begin
            void'(beats_left[rid].pop_front());
            outstanding[rid]--;
          end
        end
      end
      hold_r     = (rvalid === 1'b1) && (rready !== 1'b1) && aresetn;
      held_rdata = rdata;
      held_rresp = rresp;
      held_rlast = rlast;
      held_rid   = rid;
    end
  end

endmodule
