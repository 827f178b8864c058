// ============================================================================
// queue2.sv
// Two-entry queue with the head in a fixed register
// ============================================================================

module queue2 #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;
  logic             valid0_q;
  logic             valid1_q;
  logic [1:0]       count;
  logic [1:0]       count_next;

  // The caller pushes only with room and pops only a held word
  assign count      = {1'b0, valid0_q} + {1'b0, valid1_q};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      valid0_q <= (count_next != 2'd0);
      valid1_q <= (count_next == 2'd2);
    end
  end

  // Entry 0 is the head and takes the new word when it is or becomes empty
  logic load0_new;
  logic load0_shift;
  logic load1_new;

  assign load0_new   = push & (~valid0_q | (~valid1_q & pop));
  assign load0_shift = pop & valid1_q;
  assign load1_new   = push & ~load0_new;

  always_ff @(posedge clk) begin
    if (load0_new) begin
      entry0_q <= push_data;
    end else if (load0_shift) begin
      entry0_q <= entry1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load1_new) begin
      entry1_q <= push_data;
    end
  end

  assign head      = entry0_q;
  assign not_empty = valid0_q;
  assign full      = valid1_q;

endmodule
