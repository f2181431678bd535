// =============================================================================
// fme_tag_path.sv   Vertical issue, tag delay and cost unit
// =============================================================================

// The vertical tag is read by the cost unit alone, through the delay line
// that aligns it with the lane outputs. Every other port of the three units
// is a port here, so that a proof holds in any surroundings.
module fme_tag_path
  import fme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       tile_valid,
  input  logic                       tile_ctx,
  input  logic [1:0]                 tile_stage,
  input  logic                       tile_half,
  input  logic [2:0]                 tile_set,
  input  logic [2:0]                 tile_centre,
  input  logic                       tile_first,
  input  logic                       tile_last,
  input  logic [1:0][2:0]            loaded,
  output logic                       tile_done,
  output logic                       tile_done_half,
  output logic                       v_ld_valid,
  output logic                       v_ld_half,
  output logic [2:0]                 v_ld_word,
  output logic                       v_ld_bank,
  output logic [NLANES-1:0][2:0]     v_ld_slot,
  output logic                       cv_rd,
  output logic [2:0]                 cv_set,
  output logic [3:0]                 cv_phase,
  output logic                       v_valid,
  output logic                       v_bank,
  output logic [3:0]                 v_start,
  output logic                       v_bypass,
  output logic                       v_load_coef,
  output logic                       v_sec,
  output logic [4:0]                 v_sec_idx,
  input  logic [NLANES*SAMPLE_W-1:0] vo_prim,
  input  logic [NLANES*SAMPLE_W-1:0] vo_sec,
  input  logic                       org_valid,
  input  logic                       org_slot,
  input  logic [2:0]                 org_row,
  input  logic [8*SAMPLE_W-1:0]      org_samples,
  input  logic                       job_valid,
  input  job_t                       job,
  input  logic [16*12-1:0]           lambda_tab,
  input  logic [64*8-1:0]            mvd_tab,
  input  logic [4*8-1:0]             frate_tab,
  output logic                       win_valid,
  output logic                       win_ctx,
  output logic [1:0]                 win_stage,
  output logic [2:0]                 win_qx,
  output logic [2:0]                 win_qy,
  output logic                       res_valid,
  output logic [63:0]                res_data
);

  vtag_t v_tag;
  logic  vo_valid;
  vtag_t vo_tag;

  fme_seq_vertical u_vertical (
    .clk            (clk),
    .rst            (rst),
    .tile_valid     (tile_valid),
    .tile_ctx       (tile_ctx),
    .tile_stage     (tile_stage),
    .tile_half      (tile_half),
    .tile_set       (tile_set),
    .tile_centre    (tile_centre),
    .tile_first     (tile_first),
    .tile_last      (tile_last),
    .loaded         (loaded),
    .tile_done      (tile_done),
    .tile_done_half (tile_done_half),
    .v_ld_valid     (v_ld_valid),
    .v_ld_half      (v_ld_half),
    .v_ld_word      (v_ld_word),
    .v_ld_bank      (v_ld_bank),
    .v_ld_slot      (v_ld_slot),
    .cv_rd          (cv_rd),
    .cv_set         (cv_set),
    .cv_phase       (cv_phase),
    .v_valid        (v_valid),
    .v_bank         (v_bank),
    .v_start        (v_start),
    .v_bypass       (v_bypass),
    .v_load_coef    (v_load_coef),
    .v_sec          (v_sec),
    .v_sec_idx      (v_sec_idx),
    .v_tag          (v_tag)
  );

  fme_seq_delay #(
    .WIDTH ($bits(vtag_t)),
    .DEPTH (V_LAT)
  ) u_tag_delay (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (v_valid),
    .in_data   (v_tag),
    .out_valid (vo_valid),
    .out_data  (vo_tag)
  );

  fme_cost u_cost (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .vo_valid       (vo_valid),
    .vo_tag         (vo_tag),
    .vo_prim        (vo_prim),
    .vo_sec         (vo_sec),
    .org_valid      (org_valid),
    .org_slot       (org_slot),
    .org_row        (org_row),
    .org_samples    (org_samples),
    .job_valid      (job_valid),
    .job            (job),
    .lambda_tab     (lambda_tab),
    .mvd_tab        (mvd_tab),
    .frate_tab      (frate_tab),
    .win_valid      (win_valid),
    .win_ctx        (win_ctx),
    .win_stage      (win_stage),
    .win_qx         (win_qx),
    .win_qy         (win_qy),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

endmodule
