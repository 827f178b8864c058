// ============================================================================
// lsu_slot.sv
// Load/store slot with address registers and load pipeline
// ============================================================================

module lsu_slot
  import murre_tile_pkg::*;
#(
  parameter int SLOT      = 0,
  parameter int XRF_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // Word and issue
  // verilator lint_off UNUSEDSIGNAL
  input  ls_field_t   ls,
  input  alu_field_t  alu,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        access_go,
  input  logic        word_go,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] alu_result,
  // verilator lint_on UNUSEDSIGNAL

  // Store data sources
  input  logic [31:0] xrf_read_data,
  input  logic [31:0] fwd_own,
  input  logic [31:0] fwd_other,
  input  logic [31:0] xr_own,

  // Load data sources
  input  logic [31:0] stream_head_half,
  input  logic [31:0] north_head,
  input  logic [31:0] south_head,
  input  logic [31:0] bank_read_data,

  // Register access
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] access_rdata,

  // Memory request
  output logic        mem_access,
  output logic        mem_write,
  output logic [3:0]  mem_bank,
  output logic [7:0]  mem_row,
  output logic [31:0] store_data,

  // Loads in flight
  output logic        load1_valid,
  output logic [3:0]  load1_dst,
  output logic        load1_xrf,
  output logic [4:0]  load1_xwa,
  output logic [1:0]  load1_bank,
  output logic        load2_valid,
  output logic [3:0]  load2_dst,
  output logic        load2_xrf,
  output logic [4:0]  load2_xwa,
  output logic [31:0] load2_data
);

  // ==========================================================================
  // Address registers
  // ==========================================================================

  logic [9:0] cur_q    [4];
  logic [9:0] stride_q [4];
  logic [9:0] start_q  [4];
  logic [9:0] limit_q  [4];
  logic [9:0] cur_next [4];

  logic       ar_access;
  logic [1:0] access_ar;
  logic [1:0] access_field;

  assign ar_access    = (access_addr[7:5] == 3'b001) & (access_addr[4] == 1'(SLOT));
  assign access_ar    = access_addr[3:2];
  assign access_field = access_addr[1:0];

  // Post-increment and wrap, one loop per register, off the bank path
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      cur_next[a] = (cur_q[a] == limit_q[a]) ? start_q[a] : cur_q[a] + stride_q[a];
    end
  end

  logic [3:0] cur_alu_write;
  logic [3:0] cur_increment;
  logic [3:0] cur_access_write;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      cur_alu_write[a]    = word_go & is_alu_write(alu.op) & (alu.dst == DST_CUR0 + 4'(a));
      cur_increment[a]    = access_go & mem_access & ls.inc & (ls.ar == 2'(a));
      cur_access_write[a] = access_write & ar_access & (access_ar == 2'(a)) & (access_field == 2'd0);
    end
  end

  // The ALU's write of CUR takes precedence over the post-increment
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (reset) begin
        cur_q[a] <= '0;
      end else if (cur_alu_write[a]) begin
        cur_q[a] <= alu_result[9:0];
      end else if (cur_increment[a]) begin
        cur_q[a] <= cur_next[a];
      end else if (cur_access_write[a]) begin
        cur_q[a] <= access_wdata[9:0];
      end
    end
  end

  // Configuration, written only from the register port
  for (genvar a = 0; a < 4; a++) begin : g_config
    logic       stride_clk;
    logic       start_clk;
    logic       limit_clk;
    logic [9:0] stride;
    logic [9:0] start;
    logic [9:0] limit;

    clock_gate u_cg_stride (
      .clk        (clk),
      .enable     (access_write & ar_access & (access_ar == 2'(a)) & (access_field == 2'd1)),
      .force_open (reset),
      .test_mode  (test_mode),
      .gated_clk  (stride_clk)
    );

    clock_gate u_cg_start (
      .clk        (clk),
      .enable     (access_write & ar_access & (access_ar == 2'(a)) & (access_field == 2'd2)),
      .force_open (reset),
      .test_mode  (test_mode),
      .gated_clk  (start_clk)
    );

    clock_gate u_cg_limit (
      .clk        (clk),
      .enable     (access_write & ar_access & (access_ar == 2'(a)) & (access_field == 2'd3)),
      .force_open (reset),
      .test_mode  (test_mode),
      .gated_clk  (limit_clk)
    );

    always_ff @(posedge stride_clk) begin
      if (reset) begin
        stride <= '0;
      end else begin
        stride <= access_wdata[9:0];
      end
    end

    always_ff @(posedge start_clk) begin
      if (reset) begin
        start <= '0;
      end else begin
        start <= access_wdata[9:0];
      end
    end

    always_ff @(posedge limit_clk) begin
      if (reset) begin
        limit <= '0;
      end else begin
        limit <= access_wdata[9:0];
      end
    end

    assign stride_q[a] = stride;
    assign start_q[a]  = start;
    assign limit_q[a]  = limit;
  end

  always_comb begin
    case (access_field)
      2'd0:    access_rdata = {22'd0, cur_q[access_ar]};
      2'd1:    access_rdata = {22'd0, stride_q[access_ar]};
      2'd2:    access_rdata = {22'd0, start_q[access_ar]};
      default: access_rdata = {22'd0, limit_q[access_ar]};
    endcase
  end

  // ==========================================================================
  // Memory request
  // ==========================================================================

  // The bank sees the address register as it stands. Its bank is decoded
  // from each register ahead of the word, so that the slot's field selects a
  // finished one-hot code.
  logic [9:0] address;
  logic [3:0] bank_onehot [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        bank_onehot[a][b] = (cur_q[a][1:0] == 2'(b));
      end
    end
  end

  assign address    = cur_q[ls.ar];
  assign mem_access = is_mem(ls.op);
  assign mem_write  = (ls.op == LS_ST);
  assign mem_bank   = bank_onehot[ls.ar];
  assign mem_row    = address[9:2];

  always_comb begin
    case (ls.sdata)
      SDATA_XRF:       store_data = xrf_read_data;
      SDATA_FWD_OWN:   store_data = fwd_own;
      SDATA_FWD_OTHER: store_data = fwd_other;
      SDATA_XR:        store_data = xr_own;
    endcase
  end

  // ==========================================================================
  // Load pipeline
  // ==========================================================================

  logic        load_issue;
  logic        load1_mem;
  logic [31:0] load1_data;

  assign load_issue = access_go & is_load(ls.op) & (ls.dst != DST_NONE);

  always_ff @(posedge clk) begin
    if (reset) begin
      load1_valid <= 1'b0;
      load2_valid <= 1'b0;
    end else begin
      load1_valid <= load_issue;
      load2_valid <= load1_valid;
    end
  end

  // Issue cycle, with the bank pins driven and queue words taken
  always_ff @(posedge clk) begin
    load1_dst  <= ls.dst;
    load1_xwa  <= ls.xwa;
    load1_xrf  <= (ls.dst == DST_XRF) & xrf_in_range(ls.xwa, 6'(XRF_DEPTH));
    load1_mem  <= (ls.op == LS_LD);
    load1_bank <= address[1:0];
    if (ls.op == LS_LDS) begin
      load1_data <= stream_head_half;
    end else if (ls.ar[0]) begin
      load1_data <= south_head;
    end else begin
      load1_data <= north_head;
    end
  end

  // Bank read and return crossbar into the load register
  always_ff @(posedge clk) begin
    load2_dst  <= load1_dst;
    load2_xwa  <= load1_xwa;
    load2_xrf  <= load1_xrf;
    load2_data <= load1_mem ? bank_read_data : load1_data;
  end

endmodule
