// =============================================================================
// tag_path_stubs.sv   Rate, running minimum and tile gate stand-ins
// =============================================================================

// Both units read only registers that the relation of tag_path_miter.sv
// holds equal, and drive only each other and the cost unit's outputs. The
// miter checks their inputs instead of their outputs, so they are left out.
module fme_rate (
  input  logic               clk,
  input  logic [1:0]         stage,
  input  logic [3:0]         cand,
  input  logic signed [2:0]  centre_x,
  input  logic signed [2:0]  centre_y,
  input  logic signed [11:0] base_x,
  input  logic signed [11:0] base_y,
  input  logic [3:0]         li,
  input  logic [16*12-1:0]   lambda_tab,
  input  logic [64*8-1:0]    mvd_tab,
  input  logic [4*8-1:0]     frate_tab,
  output logic [17:0]        prim_rate_cost,
  output logic [17:0]        sec_rate_cost
);
endmodule

module fme_minimum
  import fme_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_sec_valid,
  input  logic               in_ctx,
  input  logic [1:0]         in_stage,
  input  logic [3:0]         in_cand,
  input  logic [COST_W-1:0]  in_prim_satd,
  input  logic [COST_W-1:0]  in_sec_satd,
  input  logic [17:0]        in_prim_rate_cost,
  input  logic [17:0]        in_sec_rate_cost,
  input  logic signed [2:0]  in_centre_x,
  input  logic signed [2:0]  in_centre_y,
  input  logic signed [7:0]  in_mvx,
  input  logic signed [7:0]  in_mvy,
  input  logic [7:0]         in_tag,
  input  logic               in_clamped,
  output logic               win_valid,
  output logic               win_ctx,
  output logic [1:0]         win_stage,
  output logic [2:0]         win_qx,
  output logic [2:0]         win_qy,
  output logic               res_valid,
  output logic [63:0]        res_data
);
endmodule

module fme_satd
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [1:0]            in_row,
  input  logic [4*SAMPLE_W-1:0] in_pred,
  input  logic [4*SAMPLE_W-1:0] in_orig,
  output logic                  out_valid,
  output logic [SAMPLE_W+6:0]   out_satd
);
endmodule

// The original tile registers keep their own load enable behind the tile
// gate, so a clock that runs every cycle gives them the same contents
module fme_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
