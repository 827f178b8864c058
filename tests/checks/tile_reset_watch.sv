// ============================================================================
// tile_reset_watch.sv
// Control outputs of one tile checked from reset on
// ============================================================================

module tile_reset_watch (
  input logic clk,
  input logic rst_n,
  input logic code_req_valid,
  input logic samp_in_credit,
  input logic samp_out_valid,
  input logic reg_rsp_valid,
  input logic reg_rsp_err,
  input logic north_in_ready,
  input logic north_out_valid,
  input logic south_in_ready,
  input logic south_out_valid
);

  // The tile registers rst_n once before its flops take the reset
  localparam int EFFECT_EDGE = 2;

  reset_watch #(.NAME("code_req_valid"),  .EFFECT_EDGE(EFFECT_EDGE)) u_code_req_valid  (.clk, .rst_n, .value(code_req_valid));
  reset_watch #(.NAME("samp_in_credit"),  .EFFECT_EDGE(EFFECT_EDGE)) u_samp_in_credit  (.clk, .rst_n, .value(samp_in_credit));
  reset_watch #(.NAME("samp_out_valid"),  .EFFECT_EDGE(EFFECT_EDGE)) u_samp_out_valid  (.clk, .rst_n, .value(samp_out_valid));
  reset_watch #(.NAME("reg_rsp_valid"),   .EFFECT_EDGE(EFFECT_EDGE)) u_reg_rsp_valid   (.clk, .rst_n, .value(reg_rsp_valid));
  reset_watch #(.NAME("reg_rsp_err"),     .EFFECT_EDGE(EFFECT_EDGE)) u_reg_rsp_err     (.clk, .rst_n, .value(reg_rsp_err));
  reset_watch #(.NAME("north_in_ready"),  .EFFECT_EDGE(EFFECT_EDGE)) u_north_in_ready  (.clk, .rst_n, .value(north_in_ready));
  reset_watch #(.NAME("north_out_valid"), .EFFECT_EDGE(EFFECT_EDGE)) u_north_out_valid (.clk, .rst_n, .value(north_out_valid));
  reset_watch #(.NAME("south_in_ready"),  .EFFECT_EDGE(EFFECT_EDGE)) u_south_in_ready  (.clk, .rst_n, .value(south_in_ready));
  reset_watch #(.NAME("south_out_valid"), .EFFECT_EDGE(EFFECT_EDGE)) u_south_out_valid (.clk, .rst_n, .value(south_out_valid));

endmodule
