// ============================================================================
// reg_master.sv
// Register access to the spine and tile register ports
// ============================================================================

module reg_master (
  input  logic        clk,
  input  logic        rst_n,

  // Request from the crossing, held until the response
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_target,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp,
  output logic        rsp_err,
  output logic [31:0] rsp_rdata,

  // Tile register ports, through the row stages
  output logic [7:0]  tile_req_valid,
  output logic        tile_req_write,
  output logic [7:0]  tile_req_addr,
  output logic [31:0] tile_req_wdata,
  input  logic        tile_rsp_valid,
  input  logic [31:0] tile_rsp_rdata,
  input  logic        tile_rsp_err,

  // Spine register sources
  input  logic [15:0] rdrop,
  input  logic [16:0] fetch_stat,
  input  logic [31:0] in_words,
  input  logic [31:0] out_words
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  TARGET_SPINE = 8'd8;

  localparam logic [7:0]  ADDR_CLUSTER_ID = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH    = 8'h01;
  localparam logic [7:0]  ADDR_RDROP      = 8'h02;
  localparam logic [7:0]  ADDR_FETCH_STAT = 8'h03;
  localparam logic [7:0]  ADDR_IN_WORDS   = 8'h04;
  localparam logic [7:0]  ADDR_OUT_WORDS  = 8'h05;
  localparam logic [7:0]  ADDR_REVISION   = 8'h14;

  localparam logic [31:0] CLUSTER_ID = 32'h4D4B5043;

  // Metal revision of the spine, read in REVISION bits 3:0. A revision is
  // made in metal alone: each bit's wrapper holds both tie cells.
  localparam logic [3:0]  METAL_REVISION = 4'd0;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        to_tile;
  logic        to_spine;
  logic        to_nothing;
  logic        mapped;
  logic        writable;
  logic        spine_err;
  logic [31:0] spine_rdata;
  logic [31:0] scratch_q;
  logic [3:0]  metal_revision;

  for (genvar i = 0; i < 4; i++) begin : g_revision
    metal_rev_bit #(
      .VALUE (METAL_REVISION[i])
    ) u_bit (
      .bit_o (metal_revision[i])
    );
  end

  assign to_tile    = req & (req_target < TARGET_SPINE);
  assign to_spine   = req & (req_target == TARGET_SPINE);
  assign to_nothing = req & (req_target > TARGET_SPINE);

  always_comb begin
    mapped      = 1'b1;
    spine_rdata = 32'h0;
    case (req_addr)
      ADDR_CLUSTER_ID : spine_rdata = CLUSTER_ID;
      ADDR_SCRATCH    : spine_rdata = scratch_q;
      ADDR_RDROP      : spine_rdata = {16'h0, rdrop};
      ADDR_FETCH_STAT : spine_rdata = {15'h0, fetch_stat};
      ADDR_IN_WORDS   : spine_rdata = in_words;
      ADDR_OUT_WORDS  : spine_rdata = out_words;
      ADDR_REVISION   : spine_rdata = {28'h0, metal_revision};
      default         : mapped      = 1'b0;
    endcase
  end

  assign writable  = (req_addr == ADDR_SCRATCH);
  assign spine_err = ~mapped | (req_write & ~writable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= 32'h0;
    end else if (to_spine & req_write & writable) begin
      scratch_q <= req_wdata;
    end
  end

  // ==========================================================================
  // Tile access
  // ==========================================================================

  logic [7:0]  tile_req_valid_q;
  logic        wait_q;
  logic        tile_rsp_valid_q;
  logic [31:0] tile_rsp_rdata_q;
  logic        tile_rsp_err_q;

  // The tile's response is registered on arrival at the foot, which keeps
  // the row 0 merge off the crossing's data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_req_valid_q <= 8'h00;
      wait_q           <= 1'b0;
      tile_rsp_valid_q <= 1'b0;
    end else begin
      tile_req_valid_q <= {8{to_tile}} & (8'h01 << req_target[2:0]);
      wait_q           <= (wait_q | to_tile) & ~tile_rsp_valid_q;
      tile_rsp_valid_q <= tile_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_rsp_rdata_q <= tile_rsp_rdata;
    tile_rsp_err_q   <= tile_rsp_err;
  end

  // The request fields come straight from the crossing, which holds them
  assign tile_req_valid = tile_req_valid_q;
  assign tile_req_write = req_write;
  assign tile_req_addr  = req_addr;
  assign tile_req_wdata = req_wdata;

  // ==========================================================================
  // Response
  // ==========================================================================

  logic tile_done;

  assign tile_done = wait_q & tile_rsp_valid_q;
  assign rsp       = to_spine | to_nothing | tile_done;
  assign rsp_err   = tile_done ? tile_rsp_err_q : (to_nothing | spine_err);
  assign rsp_rdata = tile_done ? tile_rsp_rdata_q : spine_rdata;

endmodule
