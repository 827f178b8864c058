// ============================================================================
// dmem_xbar.sv
// Data memory crossbar between two slots and four banks
// ============================================================================

module dmem_xbar (
  input  logic             clk,
  input  logic             second_cycle,

  // Slot requests
  input  logic [1:0]       slot_access,
  input  logic [1:0]       slot_go,
  input  logic [1:0]       slot_write,
  input  logic [1:0][3:0]  slot_bank,
  input  logic [1:0][7:0]  slot_row,
  input  logic [1:0][31:0] slot_wdata,
  output logic             conflict,

  // Slot returns
  input  logic [1:0][1:0]  slot_return_bank,
  output logic [1:0][31:0] slot_rdata,

  // Register port, only while halted
  input  logic             port_access,
  input  logic             port_write,
  input  logic [9:0]       port_addr,
  input  logic [31:0]      port_wdata,
  output logic [31:0]      port_rdata,

  // Banks
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_row,
  output logic [3:0][31:0] bank_wdata,
  input  logic [3:0][31:0] bank_rdata
);

  // ==========================================================================
  // Conflict
  // ==========================================================================

  assign conflict = slot_access[0] & slot_access[1] & (|(slot_bank[0] & slot_bank[1]));

  // ==========================================================================
  // Forward crossbar
  // ==========================================================================

  // Slot 0 wins a shared bank. Its request is dropped in the second cycle of a
  // split word, where only slot 1 accesses.
  logic [3:0] select0;
  logic [3:0] select1;
  logic [3:0] select_port;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      select0[b]     = slot_access[0] & ~second_cycle & slot_bank[0][b];
      select1[b]     = slot_access[1] & slot_bank[1][b];
      select_port[b] = port_access & (port_addr[1:0] == 2'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = (slot_go[0] & select0[b]) | (slot_go[1] & select1[b]) | select_port[b];
      bank_write[b]  = (slot_go[0] & select0[b] & slot_write[0])
                     | (slot_go[1] & select1[b] & slot_write[1])
                     | (select_port[b] & port_write);
      if (port_access) begin
        bank_row[b]   = port_addr[9:2];
        bank_wdata[b] = port_wdata;
      end else if (select0[b]) begin
        bank_row[b]   = slot_row[0];
        bank_wdata[b] = slot_wdata[0];
      end else begin
        bank_row[b]   = slot_row[1];
        bank_wdata[b] = slot_wdata[1];
      end
    end
  end

  // ==========================================================================
  // Return crossbar
  // ==========================================================================

  logic [1:0] port_bank_q;

  always_ff @(posedge clk) begin
    if (port_access) begin
      port_bank_q <= port_addr[1:0];
    end
  end

  assign slot_rdata[0] = bank_rdata[slot_return_bank[0]];
  assign slot_rdata[1] = bank_rdata[slot_return_bank[1]];
  assign port_rdata    = bank_rdata[port_bank_q];

endmodule
