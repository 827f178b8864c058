// ============================================================================
// tile_regs.sv
// Tile register map behind the register port
// ============================================================================

module tile_regs
  import murre_tile_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  // Register port
  input  logic            reg_req_valid,
  input  logic            reg_req_write,
  input  logic [7:0]      reg_req_addr,
  input  logic [31:0]     reg_req_wdata,
  output logic            reg_rsp_valid,
  output logic [31:0]     reg_rsp_rdata,
  output logic            reg_rsp_err,

  // Access to the units
  output logic            access_write,
  output logic [7:0]      access_addr,
  output logic [31:0]     access_wdata,

  // Run control
  output logic            run_write,
  output logic            run_value,
  output logic [5:0]      start_pc,
  input  logic            halted,
  input  logic            issuing,
  input  logic [9:0]      status,

  // Block prefetch
  output logic            go_request,
  output logic [1:0]      go_descriptor,
  input  logic            block_open,
  input  logic            prefetch_word,

  // Data memory
  output logic            dmem_access,
  output logic            dmem_write,
  output logic [9:0]      dmem_addr,
  input  logic [31:0]     dmem_rdata,

  // Read data of the units
  input  logic [31:0]     seq_rdata,
  input  logic [31:0]     prefetch_rdata,
  input  logic [1:0][31:0] alu_rdata,
  input  logic [1:0][31:0] lsu_rdata,
  input  logic [1:0][31:0] xrf_rdata
);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic        request_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req_valid) begin
      write_q <= reg_req_write;
      addr_q  <= reg_req_addr;
      wdata_q <= reg_req_wdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef enum logic [1:0] {
    KIND_UNMAPPED   = 2'd0,
    KIND_READ_WRITE = 2'd1,
    KIND_READ_ONLY  = 2'd2,
    KIND_HALTED     = 2'd3
  } access_kind_t;

  access_kind_t kind;
  logic         decode_error;

  // PF_GO counts as read-write, and a read of it returns 0
  always_comb begin
    casez (addr_q)
      8'b0000_0000: kind = KIND_READ_ONLY;
      8'b0000_0001: kind = KIND_READ_WRITE;
      8'b0000_0010: kind = KIND_READ_ONLY;
      8'b0000_0011: kind = KIND_READ_WRITE;
      8'b0000_0100: kind = KIND_READ_ONLY;
      8'b0000_0101: kind = KIND_HALTED;
      8'b0000_0110: kind = KIND_HALTED;
      8'b0000_1???: kind = KIND_READ_WRITE;
      8'b0001_0000: kind = KIND_READ_WRITE;
      8'b0001_0001: kind = KIND_READ_ONLY;
      8'b0001_0010: kind = KIND_READ_ONLY;
      8'b0001_0100: kind = KIND_READ_ONLY;
      8'b0001_10??: kind = KIND_READ_ONLY;
      8'b001?_????: kind = KIND_HALTED;
      8'b01??_????: kind = KIND_HALTED;
      8'b1000_????: kind = KIND_HALTED;
      8'b1001_00??: kind = KIND_HALTED;
      8'b1010_0000: kind = KIND_READ_WRITE;
      8'b1010_0001: kind = KIND_HALTED;
      default:      kind = KIND_UNMAPPED;
    endcase
  end

  assign decode_error = (kind == KIND_UNMAPPED)
                      | (write_q & (kind == KIND_READ_ONLY))
                      | ((kind == KIND_HALTED) & ~halted);

  // ==========================================================================
  // Access
  // ==========================================================================

  // The decoded access is registered, so that the strobes into the
  // sequencer and the banks start from flip-flops.
  logic        access_q;
  logic        error_q;
  logic        access_write_q;
  logic        access_read_q;
  logic        run_write_q;
  logic        go_q;
  logic        dmem_q;
  logic        dmem_read_q;
  logic        dmem_addr_write_q;
  logic [7:0]  access_addr_q;
  logic [31:0] access_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q          <= 1'b0;
      error_q           <= 1'b0;
      access_write_q    <= 1'b0;
      access_read_q     <= 1'b0;
      run_write_q       <= 1'b0;
      go_q              <= 1'b0;
      dmem_q            <= 1'b0;
      dmem_read_q       <= 1'b0;
      dmem_addr_write_q <= 1'b0;
    end else begin
      access_q          <= request_q;
      error_q           <= request_q & decode_error;
      access_write_q    <= request_q & ~decode_error & write_q;
      access_read_q     <= request_q & ~decode_error & ~write_q;
      run_write_q       <= request_q & ~decode_error & write_q & (addr_q == REG_CTRL);
      go_q              <= request_q & ~decode_error & write_q & (addr_q == REG_PF_GO);
      dmem_q            <= request_q & ~decode_error & (addr_q == REG_DMEM_DATA);
      dmem_read_q       <= dmem_q & ~access_write_q;
      dmem_addr_write_q <= request_q & ~decode_error & write_q & (addr_q == REG_DMEM_ADDR);
    end
  end

  always_ff @(posedge clk) begin
    if (request_q) begin
      access_addr_q  <= addr_q;
      access_wdata_q <= wdata_q;
    end
  end

  // A word with a PREFETCH wins over PF_GO in each of its cycles, and PF_GO
  // then gets an error as if the block were open
  logic go_refused;

  assign go_refused = go_q & (block_open | prefetch_word);

  assign access_write = access_write_q;
  assign access_addr  = access_addr_q;
  assign access_wdata = access_wdata_q;

  assign run_write     = run_write_q;
  assign run_value     = access_wdata_q[0];
  assign go_request    = go_q & ~go_refused;
  assign go_descriptor = access_wdata_q[1:0];

  // ==========================================================================
  // Start address
  // ==========================================================================

  logic start_pc_clk;

  clock_gate u_cg_start_pc (
    .clk        (clk),
    .enable     (access_write_q & (access_addr_q == REG_START_PC)),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (start_pc_clk)
  );

  always_ff @(posedge start_pc_clk) begin
    if (reset) begin
      start_pc <= '0;
    end else begin
      start_pc <= access_wdata_q[5:0];
    end
  end

  // ==========================================================================
  // Data memory access
  // ==========================================================================

  logic dmem_addr_clk;

  assign dmem_access = dmem_q;
  assign dmem_write  = access_write_q;

  clock_gate u_cg_dmem_addr (
    .clk        (clk),
    .enable     (dmem_addr_write_q | dmem_q),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (dmem_addr_clk)
  );

  // The address steps after every data access, read or write
  always_ff @(posedge dmem_addr_clk) begin
    if (reset) begin
      dmem_addr <= '0;
    end else if (dmem_addr_write_q) begin
      dmem_addr <= access_wdata_q[9:0];
    end else begin
      dmem_addr <= dmem_addr + 10'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_data;

  // Metal revision, one wrapper of two tie cells a bit
  logic [3:0] metal_revision;

  for (genvar i = 0; i < 4; i++) begin : g_revision
    metal_rev_bit #(
      .VALUE (METAL_REVISION[i])
    ) u_bit (
      .bit_o (metal_revision[i])
    );
  end

  always_comb begin
    casez (access_addr_q)
      8'b0000_0000: read_data = TILE_ID_VALUE;
      8'b0000_0001: read_data = {31'd0, issuing};
      8'b0000_0010: read_data = {22'd0, status};
      8'b0000_0011: read_data = {26'd0, start_pc};
      8'b0000_01??: read_data = seq_rdata;
      8'b0000_1???: read_data = prefetch_rdata;
      8'b0001_0001: read_data = prefetch_rdata;
      8'b0001_0010: read_data = prefetch_rdata;
      8'b0001_0100: read_data = {28'd0, metal_revision};
      8'b0001_10??: read_data = alu_rdata[access_addr_q[0]];
      8'b001?_????: read_data = lsu_rdata[access_addr_q[4]];
      8'b01??_????: read_data = xrf_rdata[access_addr_q[5]];
      8'b1000_????: read_data = alu_rdata[access_addr_q[3]];
      8'b1001_00??: read_data = xrf_rdata[access_addr_q[1]];
      8'b1010_0000: read_data = {22'd0, dmem_addr};
      default:      read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // A data memory read answers one cycle later, from the bank
  logic respond_now;
  logic response_clk;

  assign respond_now = access_q & ~(dmem_q & ~access_write_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_err   <= 1'b0;
    end else begin
      reg_rsp_valid <= respond_now | dmem_read_q;
      reg_rsp_err   <= respond_now & (error_q | go_refused);
    end
  end

  clock_gate u_cg_response (
    .clk        (clk),
    .enable     (respond_now | dmem_read_q),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (dmem_read_q) begin
      reg_rsp_rdata <= dmem_rdata;
    end else if (access_read_q) begin
      reg_rsp_rdata <= read_data;
    end else begin
      reg_rsp_rdata <= 32'd0;
    end
  end

endmodule
