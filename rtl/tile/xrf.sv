// ============================================================================
// xrf.sv
// Indexed register file with index registers, 1R1W
// ============================================================================

module xrf
  import murre_tile_pkg::*;
#(
  parameter int SLOT      = 0,
  parameter int XRF_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        halted,

  // Word and issue
  // verilator lint_off UNUSEDSIGNAL
  input  alu_field_t  alu,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        store_reads_xrf,
  input  logic        word_go,
  input  logic [31:0] alu_result,

  // Load landing
  input  logic        load_write,
  input  logic [4:0]  load_addr,
  input  logic [31:0] load_data,

  // Register access
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // Read port and index registers
  output logic [31:0] read_data,
  output logic [1:0][4:0] xi
);

  localparam logic [4:0] LAST_INDEX = 5'(XRF_DEPTH - 1);

  // ==========================================================================
  // Index registers and effective addresses
  // ==========================================================================

  logic [4:0] xi_q [2];
  logic [4:0] read_addr;
  logic [4:0] write_addr;
  logic       write_in_range;

  assign read_addr      = alu.xra[5] ? xi_q[alu.xra[0]] : alu.xra[4:0];
  assign write_addr     = alu.xwa[5] ? xi_q[alu.xwa[0]] : alu.xwa[4:0];
  assign write_in_range = xrf_in_range(write_addr, 6'(XRF_DEPTH));
  assign xi[0]          = xi_q[0];
  assign xi[1]          = xi_q[1];

  logic       xra_used;
  logic       xwa_used;
  logic [1:0] xi_increment;
  logic [1:0] xi_alu_write;
  logic [1:0] xi_access_write;

  assign xra_used = alu.xre | store_reads_xrf;
  assign xwa_used = is_alu_write(alu.op) & (alu.dst == DST_XRF);

  // An index named twice with post-increment steps once
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      xi_increment[j]    = word_go & ((xra_used & alu.xra[5] & alu.xra[1] & (alu.xra[0] == 1'(j)))
                                    | (xwa_used & alu.xwa[5] & alu.xwa[1] & (alu.xwa[0] == 1'(j))));
      xi_alu_write[j]    = word_go & is_alu_write(alu.op) & (alu.dst == DST_XI0 + 4'(j));
      xi_access_write[j] = access_write & (access_addr == REG_XI_BASE + 8'(2 * SLOT + j));
    end
  end

  // The ALU's write takes precedence over the post-increment
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (reset) begin
        xi_q[j] <= '0;
      end else if (xi_alu_write[j]) begin
        xi_q[j] <= alu_result[4:0];
      end else if (xi_increment[j]) begin
        xi_q[j] <= (xi_q[j] == LAST_INDEX) ? 5'd0 : xi_q[j] + 5'd1;
      end else if (xi_access_write[j]) begin
        xi_q[j] <= access_wdata[4:0];
      end
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  logic                 alu_write;
  logic                 access_entry;
  logic                 access_entry_write;
  logic [31:0]          write_data;
  logic [31:0]          rows [XRF_DEPTH];
  logic [XRF_DEPTH-1:0] row_clk;
  logic [XRF_DEPTH-1:0] row_enable;

  assign alu_write          = word_go & xwa_used & write_in_range;
  assign access_entry       = (access_addr[7:5] == {2'b01, 1'(SLOT)});
  assign access_entry_write = access_write & access_entry & xrf_in_range(access_addr[4:0], 6'(XRF_DEPTH));

  assign write_data = alu_write ? alu_result : (load_write ? load_data : access_wdata);

  always_comb begin
    for (int i = 0; i < XRF_DEPTH; i++) begin
      row_enable[i] = (alu_write & (write_addr == 5'(i)))
                    | (load_write & (load_addr == 5'(i)))
                    | (access_entry_write & (access_addr[4:0] == 5'(i)));
    end
  end

  for (genvar i = 0; i < XRF_DEPTH; i++) begin : g_row
    logic [31:0] row_q;

    clock_gate u_cg_row (
      .clk        (clk),
      .enable     (row_enable[i]),
      .force_open (reset),
      .test_mode  (test_mode),
      .gated_clk  (row_clk[i])
    );

    always_ff @(posedge row_clk[i]) begin
      row_q <= write_data;
    end

    assign rows[i] = row_q;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // While halted the register port owns the read port
  logic [4:0] port_addr;

  assign port_addr = halted ? access_addr[4:0] : read_addr;

  // An address past the last row matches none and reads 0
  always_comb begin
    read_data = '0;
    for (int i = 0; i < XRF_DEPTH; i++) begin
      read_data = read_data | ({32{port_addr == 5'(i)}} & rows[i]);
    end
  end

  assign access_rdata = access_addr[7] ? {27'd0, xi_q[access_addr[0]]} : read_data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  write_port_single : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(alu_write & load_write) && !(access_entry_write & (alu_write | load_write)));

endmodule
