// ============================================================================
// murre_tile.sv
// Murre-KPC kernel-processor tile
// ============================================================================

module murre_tile
  import murre_tile_pkg::*;
#(
  parameter int XRF_DEPTH = 32
) (
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // Code port
  output logic         code_req_valid,
  input  logic         code_req_ready,
  output logic [27:0]  code_req_addr,
  output logic [4:0]   code_req_len,
  input  logic         code_fill_valid,
  input  logic [127:0] code_fill_data,
  input  logic         code_fill_last,
  input  logic         code_fill_err,

  // Sample ports
  input  logic         samp_in_valid,
  input  logic [63:0]  samp_in_data,
  output logic         samp_in_credit,
  output logic         samp_out_valid,
  output logic [63:0]  samp_out_data,
  input  logic         samp_out_credit,

  // Register port
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,
  output logic         reg_rsp_err,

  // Neighbour links
  input  logic         north_in_valid,
  input  logic [31:0]  north_in_data,
  output logic         north_in_ready,
  output logic         north_out_valid,
  output logic [31:0]  north_out_data,
  input  logic         north_out_ready,
  input  logic         south_in_valid,
  input  logic [31:0]  south_in_data,
  output logic         south_in_ready,
  output logic         south_out_valid,
  output logic [31:0]  south_out_data,
  input  logic         south_out_ready
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Chains are stitched after placement, so the outputs stay at 0 until then
  assign scan_out = 4'd0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Instruction supply
  irf_word_t    word;
  logic [127:0] irf_read_data;
  logic [5:0]   irf_read_addr;
  logic         irf_read_enable;
  logic         irf_write;
  logic [5:0]   irf_write_addr;
  logic [127:0] irf_write_data;
  logic         word_valid;
  logic         pc_half;

  // Issue and run control
  logic       slot0_go;
  logic       word_go;
  logic       second_cycle;
  logic       start;
  logic       halted;
  logic       issuing;
  logic       halted_by_halt;
  logic       fetch_error;
  logic       illegal;
  logic       run_write;
  logic       run_value;
  logic [5:0] start_pc;
  logic [9:0] status;

  // Slots
  logic [1:0]           slot_go;
  logic [1:0][31:0]     fwd;
  logic [1:0][31:0]     xr;
  logic [1:0][31:0]     alu_result;
  logic [1:0]           mul1_valid;
  logic [1:0][3:0]      mul1_dst;
  logic [1:0]           mul2_valid;
  logic [1:0][3:0]      mul2_dst;
  logic [1:0][31:0]     xrf_read_data;
  logic [1:0][1:0][4:0] xi;
  logic [1:0]           store_reads_xrf;
  logic [1:0]           mem_access;
  logic [1:0]           mem_write;
  logic [1:0][3:0]      mem_bank;
  logic [1:0][7:0]      mem_row;
  logic [1:0][31:0]     store_data;
  logic [1:0]           load1_valid;
  logic [1:0][3:0]      load1_dst;
  logic [1:0]           load1_xrf;
  logic [1:0][4:0]      load1_xwa;
  logic [1:0][1:0]      load1_bank;
  logic [1:0]           load2_valid;
  logic [1:0][3:0]      load2_dst;
  logic [1:0]           load2_xrf;
  logic [1:0][4:0]      load2_xwa;
  logic [1:0][31:0]     load2_data;
  logic [1:0][31:0]     load_bank_data;

  // Data memory
  logic             bank_conflict;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_row;
  logic [3:0][31:0] bank_wdata;
  logic [3:0][31:0] bank_rdata;
  logic             dmem_access;
  logic             dmem_write;
  logic [9:0]       dmem_addr;
  logic [31:0]      dmem_rdata;

  // Streams and links
  logic [63:0]     stream_head;
  logic            stream_in_empty;
  logic            stream_out_full;
  logic [31:0]     north_head;
  logic [31:0]     south_head;
  logic [1:0][1:0] link_in_count;
  logic [1:0][1:0] link_out_free;
  logic            north_blocked;
  logic            south_blocked;

  // Block prefetch
  logic       block_open;
  logic [1:0] half_error;
  logic       pf_refused;
  logic       seq_prefetch;
  logic       seq_prefetch_word;
  logic [1:0] seq_descriptor;
  logic       go_request;
  logic [1:0] go_descriptor;

  // Register access
  logic             access_write;
  logic [7:0]       access_addr;
  logic [31:0]      access_wdata;
  logic [31:0]      seq_rdata;
  logic [31:0]      prefetch_rdata;
  logic [1:0][31:0] alu_rdata;
  logic [1:0][31:0] lsu_rdata;
  logic [1:0][31:0] xrf_rdata;

  assign word    = irf_word_t'(irf_read_data);
  assign slot_go = {word_go, slot0_go};

  assign store_reads_xrf[0] = is_store(word.ls0.op) & (word.ls0.sdata == SDATA_XRF);
  assign store_reads_xrf[1] = is_store(word.ls1.op) & (word.ls1.sdata == SDATA_XRF);

  // ==========================================================================
  // Instruction register file
  // ==========================================================================

  // A halted tile reads no word. The start edge reads the first one.
  assign irf_read_enable = ~halted | start;

  irf_ram u_irf (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .read_enable  (irf_read_enable),
    .read_addr    (irf_read_addr),
    .read_data    (irf_read_data),
    .write_enable (irf_write),
    .write_addr   (irf_write_addr),
    .write_data   (irf_write_data)
  );

  tile_prefetch u_prefetch (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .code_req_valid  (code_req_valid),
    .code_req_ready  (code_req_ready),
    .code_req_addr   (code_req_addr),
    .code_req_len    (code_req_len),
    .code_fill_valid (code_fill_valid),
    .code_fill_data  (code_fill_data),
    .code_fill_last  (code_fill_last),
    .code_fill_err   (code_fill_err),
    .seq_start       (seq_prefetch),
    .seq_descriptor  (seq_descriptor),
    .go_start        (go_request),
    .go_descriptor   (go_descriptor),
    .running         (~halted),
    .pc_half         (pc_half),
    .clear_refused   (start),
    .read_addr       (irf_read_addr),
    .word_valid      (word_valid),
    .irf_write       (irf_write),
    .irf_write_addr  (irf_write_addr),
    .irf_write_data  (irf_write_data),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (prefetch_rdata),
    .block_open      (block_open),
    .half_error      (half_error),
    .pf_refused      (pf_refused)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  tile_seq #(
    .XRF_DEPTH (XRF_DEPTH)
  ) u_seq (
    .clk               (clk),
    .reset             (reset),
    .word              (word),
    .word_valid        (word_valid),
    .read_addr         (irf_read_addr),
    .pc_half           (pc_half),
    .run_write         (run_write),
    .run_value         (run_value),
    .start_pc          (start_pc),
    .start             (start),
    .halted            (halted),
    .issuing           (issuing),
    .halted_by_halt    (halted_by_halt),
    .fetch_error       (fetch_error),
    .illegal           (illegal),
    .slot0_go          (slot0_go),
    .word_go           (word_go),
    .second_cycle      (second_cycle),
    .load1_valid       (load1_valid),
    .load1_dst         (load1_dst),
    .load1_xrf         (load1_xrf),
    .load1_xwa         (load1_xwa),
    .load2_valid       (load2_valid),
    .load2_dst         (load2_dst),
    .load2_xrf         (load2_xrf),
    .load2_xwa         (load2_xwa),
    .mul1_valid        (mul1_valid),
    .mul1_dst          (mul1_dst),
    .mul2_valid        (mul2_valid),
    .mul2_dst          (mul2_dst),
    .xi                (xi),
    .bank_conflict     (bank_conflict),
    .stream_in_empty   (stream_in_empty),
    .stream_out_full   (stream_out_full),
    .link_in_count     (link_in_count),
    .link_out_free     (link_out_free),
    .block_open        (block_open),
    .half_error        (half_error),
    .fwd0              (fwd[0]),
    .seq_prefetch      (seq_prefetch),
    .seq_prefetch_word (seq_prefetch_word),
    .seq_descriptor    (seq_descriptor),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (seq_rdata)
  );

  // ==========================================================================
  // ALU slots and indexed register files
  // ==========================================================================

  alu_slot #(
    .SLOT (0)
  ) u_alu_0 (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .alu              (word.alu0),
    .word_go          (word_go),
    .fwd0_in          (fwd[0]),
    .fwd1_in          (fwd[1]),
    .xrf_read_data    (xrf_read_data[0]),
    .load_valid       (load2_valid[0]),
    .load_dst         (load2_dst[0]),
    .load_data        (load2_data[0]),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (alu_rdata[0]),
    .fwd_out          (fwd[0]),
    .xr_out           (xr[0]),
    .result           (alu_result[0]),
    .mul_stage1_valid (mul1_valid[0]),
    .mul_stage1_dst   (mul1_dst[0]),
    .mul_stage2_valid (mul2_valid[0]),
    .mul_stage2_dst   (mul2_dst[0])
  );

  alu_slot #(
    .SLOT (1)
  ) u_alu_1 (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .alu              (word.alu1),
    .word_go          (word_go),
    .fwd0_in          (fwd[0]),
    .fwd1_in          (fwd[1]),
    .xrf_read_data    (xrf_read_data[1]),
    .load_valid       (load2_valid[1]),
    .load_dst         (load2_dst[1]),
    .load_data        (load2_data[1]),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (alu_rdata[1]),
    .fwd_out          (fwd[1]),
    .xr_out           (xr[1]),
    .result           (alu_result[1]),
    .mul_stage1_valid (mul1_valid[1]),
    .mul_stage1_dst   (mul1_dst[1]),
    .mul_stage2_valid (mul2_valid[1]),
    .mul_stage2_dst   (mul2_dst[1])
  );

  xrf #(
    .SLOT      (0),
    .XRF_DEPTH (XRF_DEPTH)
  ) u_xrf_0 (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .halted          (halted),
    .alu             (word.alu0),
    .store_reads_xrf (store_reads_xrf[0]),
    .word_go         (word_go),
    .alu_result      (alu_result[0]),
    .load_write      (load2_valid[0] & load2_xrf[0]),
    .load_addr       (load2_xwa[0]),
    .load_data       (load2_data[0]),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (xrf_rdata[0]),
    .read_data       (xrf_read_data[0]),
    .xi              (xi[0])
  );

  xrf #(
    .SLOT      (1),
    .XRF_DEPTH (XRF_DEPTH)
  ) u_xrf_1 (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .halted          (halted),
    .alu             (word.alu1),
    .store_reads_xrf (store_reads_xrf[1]),
    .word_go         (word_go),
    .alu_result      (alu_result[1]),
    .load_write      (load2_valid[1] & load2_xrf[1]),
    .load_addr       (load2_xwa[1]),
    .load_data       (load2_data[1]),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (xrf_rdata[1]),
    .read_data       (xrf_read_data[1]),
    .xi              (xi[1])
  );

  // ==========================================================================
  // Load/store slots
  // ==========================================================================

  lsu_slot #(
    .SLOT      (0),
    .XRF_DEPTH (XRF_DEPTH)
  ) u_lsu_0 (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .ls               (word.ls0),
    .alu              (word.alu0),
    .access_go        (slot0_go),
    .word_go          (word_go),
    .alu_result       (alu_result[0]),
    .xrf_read_data    (xrf_read_data[0]),
    .fwd_own          (fwd[0]),
    .fwd_other        (fwd[1]),
    .xr_own           (xr[0]),
    .stream_head_half (stream_head[31:0]),
    .north_head       (north_head),
    .south_head       (south_head),
    .bank_read_data   (load_bank_data[0]),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (lsu_rdata[0]),
    .mem_access       (mem_access[0]),
    .mem_write        (mem_write[0]),
    .mem_bank         (mem_bank[0]),
    .mem_row          (mem_row[0]),
    .store_data       (store_data[0]),
    .load1_valid      (load1_valid[0]),
    .load1_dst        (load1_dst[0]),
    .load1_xrf        (load1_xrf[0]),
    .load1_xwa        (load1_xwa[0]),
    .load1_bank       (load1_bank[0]),
    .load2_valid      (load2_valid[0]),
    .load2_dst        (load2_dst[0]),
    .load2_xrf        (load2_xrf[0]),
    .load2_xwa        (load2_xwa[0]),
    .load2_data       (load2_data[0])
  );

  lsu_slot #(
    .SLOT      (1),
    .XRF_DEPTH (XRF_DEPTH)
  ) u_lsu_1 (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .ls               (word.ls1),
    .alu              (word.alu1),
    .access_go        (word_go),
    .word_go          (word_go),
    .alu_result       (alu_result[1]),
    .xrf_read_data    (xrf_read_data[1]),
    .fwd_own          (fwd[1]),
    .fwd_other        (fwd[0]),
    .xr_own           (xr[1]),
    .stream_head_half (stream_head[63:32]),
    .north_head       (north_head),
    .south_head       (south_head),
    .bank_read_data   (load_bank_data[1]),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (lsu_rdata[1]),
    .mem_access       (mem_access[1]),
    .mem_write        (mem_write[1]),
    .mem_bank         (mem_bank[1]),
    .mem_row          (mem_row[1]),
    .store_data       (store_data[1]),
    .load1_valid      (load1_valid[1]),
    .load1_dst        (load1_dst[1]),
    .load1_xrf        (load1_xrf[1]),
    .load1_xwa        (load1_xwa[1]),
    .load1_bank       (load1_bank[1]),
    .load2_valid      (load2_valid[1]),
    .load2_dst        (load2_dst[1]),
    .load2_xrf        (load2_xrf[1]),
    .load2_xwa        (load2_xwa[1]),
    .load2_data       (load2_data[1])
  );

  // ==========================================================================
  // Data memory
  // ==========================================================================

  dmem_xbar u_xbar (
    .clk              (clk),
    .second_cycle     (second_cycle),
    .slot_access      (mem_access),
    .slot_go          (slot_go),
    .slot_write       (mem_write),
    .slot_bank        (mem_bank),
    .slot_row         (mem_row),
    .slot_wdata       (store_data),
    .conflict         (bank_conflict),
    .slot_return_bank (load1_bank),
    .slot_rdata       (load_bank_data),
    .port_access      (dmem_access),
    .port_write       (dmem_write),
    .port_addr        (dmem_addr),
    .port_wdata       (access_wdata),
    .port_rdata       (dmem_rdata),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  dmem_bank u_bank_0 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .row        (bank_row[0]),
    .write_data (bank_wdata[0]),
    .read_data  (bank_rdata[0])
  );

  dmem_bank u_bank_1 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .row        (bank_row[1]),
    .write_data (bank_wdata[1]),
    .read_data  (bank_rdata[1])
  );

  dmem_bank u_bank_2 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .row        (bank_row[2]),
    .write_data (bank_wdata[2]),
    .read_data  (bank_rdata[2])
  );

  dmem_bank u_bank_3 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .row        (bank_row[3]),
    .write_data (bank_wdata[3]),
    .read_data  (bank_rdata[3])
  );

  // ==========================================================================
  // Sample streams and neighbour links
  // ==========================================================================

  stream_port u_stream (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .samp_in_valid   (samp_in_valid),
    .samp_in_data    (samp_in_data),
    .samp_in_credit  (samp_in_credit),
    .samp_out_valid  (samp_out_valid),
    .samp_out_data   (samp_out_data),
    .samp_out_credit (samp_out_credit),
    .ls0             (word.ls0),
    .ls1             (word.ls1),
    .slot0_go        (slot0_go),
    .slot1_go        (word_go),
    .store_data0     (store_data[0]),
    .store_data1     (store_data[1]),
    .in_head         (stream_head),
    .in_empty        (stream_in_empty),
    .out_full        (stream_out_full)
  );

  link_port #(
    .LINK (1'b0)
  ) u_link_north (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (north_in_valid),
    .in_data     (north_in_data),
    .in_ready    (north_in_ready),
    .out_valid   (north_out_valid),
    .out_data    (north_out_data),
    .out_ready   (north_out_ready),
    .ls0         (word.ls0),
    .ls1         (word.ls1),
    .slot0_go    (slot0_go),
    .slot1_go    (word_go),
    .store_data0 (store_data[0]),
    .store_data1 (store_data[1]),
    .in_head     (north_head),
    .in_count    (link_in_count[0]),
    .out_free    (link_out_free[0]),
    .blocked     (north_blocked)
  );

  link_port #(
    .LINK (1'b1)
  ) u_link_south (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (south_in_valid),
    .in_data     (south_in_data),
    .in_ready    (south_in_ready),
    .out_valid   (south_out_valid),
    .out_data    (south_out_data),
    .out_ready   (south_out_ready),
    .ls0         (word.ls0),
    .ls1         (word.ls1),
    .slot0_go    (slot0_go),
    .slot1_go    (word_go),
    .store_data0 (store_data[0]),
    .store_data1 (store_data[1]),
    .in_head     (south_head),
    .in_count    (link_in_count[1]),
    .out_free    (link_out_free[1]),
    .blocked     (south_blocked)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  assign status = {half_error, block_open, south_blocked, north_blocked, illegal,
                   pf_refused, fetch_error, halted_by_halt, ~halted};

  tile_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .reg_rsp_err       (reg_rsp_err),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .run_write         (run_write),
    .run_value         (run_value),
    .start_pc          (start_pc),
    .halted            (halted),
    .issuing           (issuing),
    .status            (status),
    .go_request        (go_request),
    .go_descriptor     (go_descriptor),
    .block_open        (block_open),
    .prefetch_word     (seq_prefetch_word),
    .dmem_access       (dmem_access),
    .dmem_write        (dmem_write),
    .dmem_addr         (dmem_addr),
    .dmem_rdata        (dmem_rdata),
    .seq_rdata         (seq_rdata),
    .prefetch_rdata    (prefetch_rdata),
    .alu_rdata         (alu_rdata),
    .lsu_rdata         (lsu_rdata),
    .xrf_rdata         (xrf_rdata)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A word read at the edge that writes it must not execute from that read
  irf_fresh_read : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !($past(irf_write && (irf_write_addr == irf_read_addr)) && (slot0_go || word_go)));

endmodule
