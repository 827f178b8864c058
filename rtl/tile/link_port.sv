// ============================================================================
// link_port.sv
// Neighbour link with input skid buffer and output queue
// ============================================================================

module link_port
  import murre_tile_pkg::*;
#(
  parameter logic LINK = 1'b0
) (
  input  logic        clk,
  input  logic        reset,

  // Neighbour side
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,

  // Load/store slots
  // verilator lint_off UNUSEDSIGNAL
  input  ls_field_t   ls0,
  input  ls_field_t   ls1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        slot0_go,
  input  logic        slot1_go,
  input  logic [31:0] store_data0,
  input  logic [31:0] store_data1,
  output logic [31:0] in_head,
  output logic [1:0]  in_count,
  output logic [1:0]  out_free,
  output logic        blocked
);

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  logic       in_push;
  logic       in_pop;
  logic       in_not_empty;
  logic       in_full;
  logic [1:0] in_count_next;
  logic       ready_q;

  // Both slots take from one link only in a split word, one per cycle
  assign in_push = in_valid & ready_q;
  assign in_pop  = (slot0_go & (ls0.op == LS_LDL) & (ls0.ar[0] == LINK))
                 | (slot1_go & (ls1.op == LS_LDL) & (ls1.ar[0] == LINK));

  queue2 #(
    .WIDTH (32)
  ) u_in_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (in_push),
    .push_data  (in_data),
    .pop        (in_pop),
    .head       (in_head),
    .not_empty  (in_not_empty),
    .full       (in_full)
  );

  assign in_count      = {in_full, in_not_empty & ~in_full};
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};

  // Ready is registered and promises room for a word in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (in_count_next != 2'd2);
    end
  end

  assign in_ready = ready_q;

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic        out_push0;
  logic        out_push1;
  logic        out_push;
  logic [31:0] out_push_data;
  logic        out_pop;
  logic        out_not_empty;
  logic        out_full;

  assign out_push0     = slot0_go & (ls0.op == LS_STL) & (ls0.ar[0] == LINK);
  assign out_push1     = slot1_go & (ls1.op == LS_STL) & (ls1.ar[0] == LINK);
  assign out_push      = out_push0 | out_push1;
  assign out_push_data = out_push0 ? store_data0 : store_data1;
  assign out_pop       = out_not_empty & out_ready;

  queue2 #(
    .WIDTH (32)
  ) u_out_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (out_push),
    .push_data  (out_push_data),
    .pop        (out_pop),
    .head       (out_data),
    .not_empty  (out_not_empty),
    .full       (out_full)
  );

  assign out_valid = out_not_empty;
  assign out_free  = {~out_not_empty, out_not_empty & ~out_full};

  // ==========================================================================
  // Blocked output
  // ==========================================================================

  logic [4:0] wait_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count_q <= '0;
    end else if (out_not_empty & ~out_ready) begin
      if (~wait_count_q[4]) begin
        wait_count_q <= wait_count_q + 5'd1;
      end
    end else begin
      wait_count_q <= '0;
    end
  end

  assign blocked = wait_count_q[4];

  // ==========================================================================
  // Checks
  // ==========================================================================

  single_push : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(out_push0 & out_push1));

endmodule
