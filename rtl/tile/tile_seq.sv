// ============================================================================
// tile_seq.sv
// Sequencer, issue control and scoreboard of pending results
// ============================================================================

module tile_seq
  import murre_tile_pkg::*;
#(
  parameter int XRF_DEPTH = 16
) (
  input  logic            clk,
  input  logic            reset,

  // Word at the IRF output
  input  irf_word_t       word,
  input  logic            word_valid,
  output logic [5:0]      read_addr,
  output logic            pc_half,

  // Run control
  input  logic            run_write,
  input  logic            run_value,
  input  logic [5:0]      start_pc,
  output logic            start,
  output logic            halted,
  output logic            issuing,
  output logic            halted_by_halt,
  output logic            fetch_error,
  output logic            illegal,

  // Issue
  output logic            slot0_go,
  output logic            word_go,
  output logic            second_cycle,

  // Results in flight
  input  logic [1:0]      load1_valid,
  input  logic [1:0][3:0] load1_dst,
  input  logic [1:0]      load1_xrf,
  input  logic [1:0][4:0] load1_xwa,
  input  logic [1:0]      load2_valid,
  input  logic [1:0][3:0] load2_dst,
  input  logic [1:0]      load2_xrf,
  input  logic [1:0][4:0] load2_xwa,
  input  logic [1:0]      mul1_valid,
  input  logic [1:0][3:0] mul1_dst,
  input  logic [1:0]      mul2_valid,
  input  logic [1:0][3:0] mul2_dst,

  // XRF index registers
  input  logic [1:0][1:0][4:0] xi,

  // Shared resources
  input  logic            bank_conflict,
  input  logic            stream_in_empty,
  input  logic            stream_out_full,
  input  logic [1:0][1:0] link_in_count,
  input  logic [1:0][1:0] link_out_free,
  input  logic            block_open,
  input  logic [1:0]      half_error,
  input  logic [31:0]     fwd0,

  // Block prefetch
  output logic            seq_prefetch,
  output logic            seq_prefetch_word,
  output logic [1:0]      seq_descriptor,

  // Register access
  input  logic            access_write,
  input  logic [7:0]      access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]     access_rdata
);

  typedef enum logic [1:0] {
    STATE_HALTED = 2'd0,
    STATE_RUN    = 2'd1,
    STATE_DRAIN  = 2'd2
  } run_state_t;

  run_state_t state_q;
  logic       second_q;
  logic [5:0] pc_q;

  alu_field_t alu [2];
  ls_field_t  ls  [2];
  seq_field_t seq;

  assign alu[0] = word.alu0;
  assign alu[1] = word.alu1;
  assign ls[0]  = word.ls0;
  assign ls[1]  = word.ls1;
  assign seq    = word.seq;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // An ORF entry or XRF address is pending from the issue of a load or
  // multiply that writes it until the result lands, so the stages of the
  // load and multiply pipelines are the marks.
  logic [7:0] orf_pending [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      orf_pending[s] = ({8{load1_valid[s]}} & orf_mask(load1_dst[s]))
                     | ({8{load2_valid[s]}} & orf_mask(load2_dst[s]))
                     | ({8{mul1_valid[s]}}  & orf_mask(mul1_dst[s]))
                     | ({8{mul2_valid[s]}}  & orf_mask(mul2_dst[s]));
    end
  end

  function automatic logic xrf_pending(input logic s, input logic [4:0] addr);
    return (load1_valid[s] & load1_xrf[s] & (load1_xwa[s] == addr))
         | (load2_valid[s] & load2_xrf[s] & (load2_xwa[s] == addr));
  endfunction

  // An indexed address is looked up through the index register ahead of the
  // word, so that the IRF output only selects between finished marks.
  logic [1:0] xi_in_range [2];
  logic [1:0] xi_pending  [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 2; j++) begin
        xi_in_range[s][j] = xrf_in_range(xi[s][j], 6'(XRF_DEPTH));
        xi_pending[s][j]  = xi_in_range[s][j] & xrf_pending(1'(s), xi[s][j]);
      end
    end
  end

  function automatic logic address_in_range(input logic s, input logic [5:0] code);
    return code[5] ? xi_in_range[s][code[0]] : xrf_in_range(code[4:0], 6'(XRF_DEPTH));
  endfunction

  function automatic logic address_pending(input logic s, input logic [5:0] code);
    return code[5] ? xi_pending[s][code[0]] : (xrf_in_range(code[4:0], 6'(XRF_DEPTH)) & xrf_pending(1'(s), code[4:0]));
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  logic [1:0] register_wait;
  logic [1:0] port_wait_now;
  logic [1:0] port_wait_next;
  logic [1:0] slot_illegal;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic alu_active;
      logic alu_multiply;
      logic alu_writes;
      logic alu_xrf_write;
      logic reads_b;
      logic store_xrf;
      logic load;
      logic a_wait;
      logic b_wait;
      logic dst_wait;
      logic xwa_wait;
      logic xra_wait;
      logic load_wait;

      alu_active    = (alu[s].op != ALU_NOP);
      alu_multiply  = is_multiply(alu[s].op);
      alu_writes    = is_alu_write(alu[s].op);
      alu_xrf_write = alu_writes & (alu[s].dst == DST_XRF) & address_in_range(1'(s), alu[s].xwa);
      reads_b       = alu_active & (alu[s].op != ALU_PASS);
      store_xrf     = is_store(ls[s].op) & (ls[s].sdata == SDATA_XRF);
      load          = is_load(ls[s].op);

      a_wait    = alu_active & ~alu[s].srca[2] & orf_pending[s][{1'b0, alu[s].srca[1:0]}];
      b_wait    = reads_b & ~alu[s].srcb[2] & orf_pending[s][{1'b1, alu[s].srcb[1:0]}];
      dst_wait  = alu_active & (|(orf_mask(alu[s].dst) & orf_pending[s]));
      xwa_wait  = alu_writes & (alu[s].dst == DST_XRF) & address_pending(1'(s), alu[s].xwa);
      xra_wait  = (alu[s].xre | store_xrf) & address_pending(1'(s), alu[s].xra);
      load_wait = load & ((|(orf_mask(ls[s].dst) & orf_pending[s]))
                        | ((ls[s].dst == DST_XRF) & xrf_in_range(ls[s].xwa, 6'(XRF_DEPTH)) & xrf_pending(1'(s), ls[s].xwa)));

      register_wait[s]  = a_wait | b_wait | dst_wait | xwa_wait | xra_wait | load_wait;
      port_wait_now[s]  = alu_xrf_write & load2_valid[s] & load2_xrf[s];
      port_wait_next[s] = alu_xrf_write & load1_valid[s] & load1_xrf[s];

      slot_illegal[s] = (alu_multiply & (alu[s].dst >= DST_XRF))
                      | (ls[s].op == 3'd7)
                      | (load & (ls[s].dst > DST_XRF))
                      | (alu_multiply & load & (alu[s].dst == ls[s].dst) & (ls[s].dst != DST_NONE));
    end
  end

  // Queues and links
  logic       stream_wait;
  logic [1:0] link_load;
  logic [1:0] link_store;
  logic [1:0] link_wait;
  logic       link_split;

  assign stream_wait = (((ls[0].op == LS_LDS) | (ls[1].op == LS_LDS)) & stream_in_empty)
                     | ((((ls[0].op == LS_STS) & ls[0].ar[0]) | ((ls[1].op == LS_STS) & ls[1].ar[0])) & stream_out_full);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [1:0] loads;
      logic [1:0] stores;

      loads  = {1'b0, (ls[0].op == LS_LDL) & (ls[0].ar[0] == 1'(l))} + {1'b0, (ls[1].op == LS_LDL) & (ls[1].ar[0] == 1'(l))};
      stores = {1'b0, (ls[0].op == LS_STL) & (ls[0].ar[0] == 1'(l))} + {1'b0, (ls[1].op == LS_STL) & (ls[1].ar[0] == 1'(l))};
      link_load[l]  = (loads == 2'd2);
      link_store[l] = (stores == 2'd2);
      link_wait[l]  = (link_in_count[l] < loads) | (link_out_free[l] < stores);
    end
  end

  assign link_split = (|link_load) | (|link_store);

  // Block prefetch
  logic prefetch_wait;

  assign prefetch_wait = (seq.op == SEQ_PREFETCH) & block_open;

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Every wait is resolved before slot 0's access. A split word does slot 0's
  // access and post-increment in its first cycle and all else in its second,
  // which no wait can hold.
  logic word_illegal;
  logic split_needed;
  logic port_wait;
  logic any_wait;
  logic first_ok;
  logic word_ok;
  logic halt_illegal;
  logic fetch_fault;

  assign word_illegal = (seq.op > SEQ_HALT) | (|slot_illegal);
  assign split_needed = bank_conflict | link_split;
  assign port_wait    = split_needed ? (|port_wait_next) : (|port_wait_now);
  assign any_wait     = (|register_wait) | port_wait | stream_wait | (|link_wait) | prefetch_wait;

  assign first_ok     = (state_q == STATE_RUN) & ~second_q & word_valid;
  assign word_ok      = first_ok & ~word_illegal & ~any_wait;
  assign halt_illegal = first_ok & word_illegal;
  assign fetch_fault  = (state_q == STATE_RUN) & ~second_q & ~word_valid & half_error[pc_q[5]];

  assign slot0_go     = word_ok;
  assign word_go      = (word_ok & ~split_needed) | second_q;
  assign second_cycle = second_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_q <= 1'b0;
    end else begin
      second_q <= word_ok & split_needed;
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  logic stop;
  logic halt_word;
  logic in_flight;

  assign start     = run_write & run_value & (state_q == STATE_HALTED);
  assign stop      = run_write & ~run_value & (state_q == STATE_RUN);
  assign halt_word = word_go & (seq.op == SEQ_HALT);
  assign in_flight = (|load1_valid) | (|load2_valid) | (|mul1_valid) | (|mul2_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_HALTED;
    end else begin
      case (state_q)
        STATE_HALTED: begin
          if (start) begin
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (stop | halt_word | halt_illegal | fetch_fault) begin
            state_q <= STATE_DRAIN;
          end
        end
        default: begin
          if (~second_q & ~in_flight) begin
            state_q <= STATE_HALTED;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      halted_by_halt <= 1'b0;
      fetch_error    <= 1'b0;
      illegal        <= 1'b0;
    end else begin
      if (halt_word) begin
        halted_by_halt <= 1'b1;
      end
      if (fetch_fault) begin
        fetch_error <= 1'b1;
      end
      if (halt_illegal) begin
        illegal <= 1'b1;
      end
    end
  end

  assign halted  = (state_q == STATE_HALTED);
  assign issuing = (state_q == STATE_RUN);

  // ==========================================================================
  // Loop counters
  // ==========================================================================

  logic [15:0] lc0_q;
  logic [15:0] lc1_q;
  logic        lc0_nonzero;
  logic        lc1_nonzero;

  assign lc0_nonzero = (lc0_q != 16'd0);
  assign lc1_nonzero = (lc1_q != 16'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      lc0_q <= '0;
    end else if (word_go & (seq.op == SEQ_SETLC0)) begin
      lc0_q <= {4'd0, seq.target, seq.aux};
    end else if (word_go & (seq.op == SEQ_LOOP0) & lc0_nonzero) begin
      lc0_q <= lc0_q - 16'd1;
    end else if (access_write & (access_addr == REG_LC0)) begin
      lc0_q <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lc1_q <= '0;
    end else if (word_go & (seq.op == SEQ_SETLC1)) begin
      lc1_q <= {4'd0, seq.target, seq.aux};
    end else if (word_go & (seq.op == SEQ_LOOP1) & lc1_nonzero) begin
      lc1_q <= lc1_q - 16'd1;
    end else if (access_write & (access_addr == REG_LC1)) begin
      lc1_q <= access_wdata[15:0];
    end
  end

  // ==========================================================================
  // Next address
  // ==========================================================================

  logic       fwd0_zero;
  logic       taken;
  logic [5:0] next_in_half;
  logic [5:0] word_next;

  assign fwd0_zero    = (fwd0 == 32'd0);
  assign next_in_half = {pc_q[5], pc_q[4:0] + 5'd1};

  always_comb begin
    case (seq.op)
      SEQ_JUMP:  taken = 1'b1;
      SEQ_LOOP0: taken = lc0_nonzero;
      SEQ_LOOP1: taken = lc1_nonzero;
      SEQ_BNZ:   taken = ~fwd0_zero;
      SEQ_BZ:    taken = fwd0_zero;
      default:   taken = 1'b0;
    endcase
  end

  // HALT leaves the PC on its own word
  always_comb begin
    if (seq.op == SEQ_HALT) begin
      word_next = pc_q;
    end else if (taken) begin
      word_next = seq.target;
    end else begin
      word_next = next_in_half;
    end
  end

  // A stall reads the same word again
  always_comb begin
    if (start) begin
      read_addr = start_pc;
    end else if (word_go) begin
      read_addr = word_next;
    end else begin
      read_addr = pc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pc_q <= '0;
    end else begin
      pc_q <= read_addr;
    end
  end

  assign pc_half = pc_q[5];

  assign seq_prefetch   = word_go & (seq.op == SEQ_PREFETCH);

  // Every cycle of a word whose PREFETCH takes effect, both of a split word,
  // since its waits were checked once before the first
  assign seq_prefetch_word = (word_ok | second_q) & (seq.op == SEQ_PREFETCH);
  assign seq_descriptor = seq.aux[1:0];

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    case (access_addr[1:0])
      2'd1:    access_rdata = {16'd0, lc0_q};
      2'd2:    access_rdata = {16'd0, lc1_q};
      default: access_rdata = {26'd0, pc_q};
    endcase
  end

endmodule
