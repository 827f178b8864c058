// ============================================================================
// tile_prefetch.sv
// Block prefetch into the IRF with valid bits
// ============================================================================

module tile_prefetch
  import murre_tile_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Code port
  output logic         code_req_valid,
  input  logic         code_req_ready,
  output logic [27:0]  code_req_addr,
  output logic [4:0]   code_req_len,
  input  logic         code_fill_valid,
  input  logic [127:0] code_fill_data,
  input  logic         code_fill_last,
  input  logic         code_fill_err,

  // Block starts
  input  logic         seq_start,
  input  logic [1:0]   seq_descriptor,
  input  logic         go_start,
  input  logic [1:0]   go_descriptor,
  input  logic         running,
  input  logic         pc_half,
  input  logic         clear_refused,

  // IRF
  input  logic [5:0]   read_addr,
  output logic         word_valid,
  output logic         irf_write,
  output logic [5:0]   irf_write_addr,
  output logic [127:0] irf_write_data,

  // Register access
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  // Status
  output logic         block_open,
  output logic [1:0]   half_error,
  output logic         pf_refused
);

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  logic [27:0] base_q   [4];
  logic [5:0]  length_q [4];
  logic        half_q   [4];
  logic        descriptor_access;

  assign descriptor_access = (access_addr[7:3] == 5'b00001);

  for (genvar n = 0; n < 4; n++) begin : g_descriptor
    logic        base_clk;
    logic        control_clk;
    logic [27:0] base_value;
    logic [5:0]  length_value;
    logic        half_value;

    clock_gate u_cg_base (
      .clk        (clk),
      .enable     (access_write & descriptor_access & (access_addr[2:1] == 2'(n)) & ~access_addr[0]),
      .force_open (reset),
      .test_mode  (test_mode),
      .gated_clk  (base_clk)
    );

    clock_gate u_cg_control (
      .clk        (clk),
      .enable     (access_write & descriptor_access & (access_addr[2:1] == 2'(n)) & access_addr[0]),
      .force_open (reset),
      .test_mode  (test_mode),
      .gated_clk  (control_clk)
    );

    always_ff @(posedge base_clk) begin
      if (reset) begin
        base_value <= '0;
      end else begin
        base_value <= access_wdata[31:4];
      end
    end

    always_ff @(posedge control_clk) begin
      if (reset) begin
        length_value <= '0;
        half_value   <= 1'b0;
      end else begin
        length_value <= access_wdata[5:0];
        half_value   <= access_wdata[8];
      end
    end

    assign base_q[n]   = base_value;
    assign length_q[n] = length_value;
    assign half_q[n]   = half_value;
  end

  // ==========================================================================
  // Block start
  // ==========================================================================

  logic       block_open_q;
  logic       start_request;
  logic [1:0] descriptor;
  logic [5:0] length;
  logic       half;
  logic       refuse;
  logic       start;

  assign start_request = seq_start | go_start;
  assign descriptor    = seq_start ? seq_descriptor : go_descriptor;
  assign length        = length_q[descriptor];
  assign half          = half_q[descriptor];
  assign refuse        = (length == 6'd0) | (length > 6'd32) | (running & (half == pc_half));
  assign start         = start_request & ~refuse;

  always_ff @(posedge clk) begin
    if (reset) begin
      pf_refused <= 1'b0;
    end else if (start_request & refuse) begin
      pf_refused <= 1'b1;
    end else if (clear_refused) begin
      pf_refused <= 1'b0;
    end
  end

  // ==========================================================================
  // Block request
  // ==========================================================================

  logic       fill_valid_q;
  logic       fill_last_q;
  logic       fill_err_q;
  logic       fill_half_q;
  logic [4:0] fill_index_q;
  logic       beat;

  assign beat = fill_valid_q & block_open_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open_q   <= 1'b0;
      code_req_valid <= 1'b0;
    end else if (start) begin
      block_open_q   <= 1'b1;
      code_req_valid <= 1'b1;
    end else begin
      if (beat & fill_last_q) begin
        block_open_q <= 1'b0;
      end
      if ((code_req_valid & code_req_ready) | (beat & fill_last_q)) begin
        code_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      code_req_addr <= base_q[descriptor];
      code_req_len  <= 5'(length - 6'd1);
      fill_half_q   <= half;
    end
  end

  assign block_open = block_open_q;

  // ==========================================================================
  // Fill beats
  // ==========================================================================

  logic [127:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= code_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_last_q <= code_fill_last;
    fill_err_q  <= code_fill_err;
    fill_data_q <= code_fill_data;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_index_q <= '0;
    end else if (beat) begin
      fill_index_q <= fill_index_q + 5'd1;
    end
  end

  assign irf_write      = beat & ~fill_err_q;
  assign irf_write_addr = {fill_half_q, fill_index_q};
  assign irf_write_data = fill_data_q;

  // ==========================================================================
  // Valid bits and error flags
  // ==========================================================================

  logic [63:0] valid_q;
  logic [1:0]  half_error_q;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 64; w++) begin
      if (reset) begin
        valid_q[w] <= 1'b0;
      end else if (start & (half == w[5])) begin
        valid_q[w] <= 1'b0;
      end else if (irf_write & (irf_write_addr == 6'(w))) begin
        valid_q[w] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (reset) begin
        half_error_q[h] <= 1'b0;
      end else if (start & (half == h[0])) begin
        half_error_q[h] <= 1'b0;
      end else if (beat & fill_err_q & (fill_half_q == h[0])) begin
        half_error_q[h] <= 1'b1;
      end
    end
  end

  assign half_error = half_error_q;

  // The valid bit is taken as it stood before the edge that reads the word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= valid_q[read_addr] & ~(start & (half == read_addr[5]));
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    if (descriptor_access & ~access_addr[0]) begin
      access_rdata = {base_q[access_addr[2:1]], 4'd0};
    end else if (descriptor_access) begin
      access_rdata = {23'd0, half_q[access_addr[2:1]], 2'd0, length_q[access_addr[2:1]]};
    end else if (access_addr[1]) begin
      access_rdata = valid_q[63:32];
    end else begin
      access_rdata = valid_q[31:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  single_block : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(start & block_open_q));

endmodule
