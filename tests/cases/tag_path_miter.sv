// =============================================================================
// tag_path_miter.sv   Tag path against mutant 102
// =============================================================================

// The two copies see the same free inputs, the reset among them, and start
// from any pair of states in the relation below, such as one power-up state
// for both. The relation must hold in every later cycle and every output
// must agree. Registers are equal but for row bit 1 of the vertical tag
// (bit 5) and the registers that it reaches, which are equal whenever the
// stage that holds them is valid.
//
// The SATD engines, the rate and the running minimum are bare ports here
// (tag_path_stubs.sv). Their inputs are checked. The engines' outputs are
// assumed equal, which satd_miter.sv proves for inputs that differ only
// while in_valid is low. The rate and the running minimum read nothing
// else and drive only each other and the cost unit's outputs, so equal
// inputs from equal states keep them and those outputs equal.
module tag_path_miter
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
  input  logic [4*8-1:0]             frate_tab
);

  // Outputs of each copy
  logic                       original_tile_done;
  logic                       original_tile_done_half;
  logic                       original_v_ld_valid;
  logic                       original_v_ld_half;
  logic [2:0]                 original_v_ld_word;
  logic                       original_v_ld_bank;
  logic [NLANES-1:0][2:0]     original_v_ld_slot;
  logic                       original_cv_rd;
  logic [2:0]                 original_cv_set;
  logic [3:0]                 original_cv_phase;
  logic                       original_v_valid;
  logic                       original_v_bank;
  logic [3:0]                 original_v_start;
  logic                       original_v_bypass;
  logic                       original_v_load_coef;
  logic                       original_v_sec;
  logic [4:0]                 original_v_sec_idx;
  logic                       original_win_valid;
  logic                       original_win_ctx;
  logic [1:0]                 original_win_stage;
  logic [2:0]                 original_win_qx;
  logic [2:0]                 original_win_qy;
  logic                       original_res_valid;
  logic [63:0]                original_res_data;
  logic                       mutant_tile_done;
  logic                       mutant_tile_done_half;
  logic                       mutant_v_ld_valid;
  logic                       mutant_v_ld_half;
  logic [2:0]                 mutant_v_ld_word;
  logic                       mutant_v_ld_bank;
  logic [NLANES-1:0][2:0]     mutant_v_ld_slot;
  logic                       mutant_cv_rd;
  logic [2:0]                 mutant_cv_set;
  logic [3:0]                 mutant_cv_phase;
  logic                       mutant_v_valid;
  logic                       mutant_v_bank;
  logic [3:0]                 mutant_v_start;
  logic                       mutant_v_bypass;
  logic                       mutant_v_load_coef;
  logic                       mutant_v_sec;
  logic [4:0]                 mutant_v_sec_idx;
  logic                       mutant_win_valid;
  logic                       mutant_win_ctx;
  logic [1:0]                 mutant_win_stage;
  logic [2:0]                 mutant_win_qx;
  logic [2:0]                 mutant_win_qy;
  logic                       mutant_res_valid;
  logic [63:0]                mutant_res_data;

  fme_tag_path u_original (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid),
    .tile_ctx       (tile_ctx),
    .tile_stage     (tile_stage),
    .tile_half      (tile_half),
    .tile_set       (tile_set),
    .tile_centre    (tile_centre),
    .tile_first     (tile_first),
    .tile_last      (tile_last),
    .loaded         (loaded),
    .tile_done      (original_tile_done),
    .tile_done_half (original_tile_done_half),
    .v_ld_valid     (original_v_ld_valid),
    .v_ld_half      (original_v_ld_half),
    .v_ld_word      (original_v_ld_word),
    .v_ld_bank      (original_v_ld_bank),
    .v_ld_slot      (original_v_ld_slot),
    .cv_rd          (original_cv_rd),
    .cv_set         (original_cv_set),
    .cv_phase       (original_cv_phase),
    .v_valid        (original_v_valid),
    .v_bank         (original_v_bank),
    .v_start        (original_v_start),
    .v_bypass       (original_v_bypass),
    .v_load_coef    (original_v_load_coef),
    .v_sec          (original_v_sec),
    .v_sec_idx      (original_v_sec_idx),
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
    .win_valid      (original_win_valid),
    .win_ctx        (original_win_ctx),
    .win_stage      (original_win_stage),
    .win_qx         (original_win_qx),
    .win_qy         (original_win_qy),
    .res_valid      (original_res_valid),
    .res_data       (original_res_data)
  );

  fme_tag_path_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid),
    .tile_ctx       (tile_ctx),
    .tile_stage     (tile_stage),
    .tile_half      (tile_half),
    .tile_set       (tile_set),
    .tile_centre    (tile_centre),
    .tile_first     (tile_first),
    .tile_last      (tile_last),
    .loaded         (loaded),
    .tile_done      (mutant_tile_done),
    .tile_done_half (mutant_tile_done_half),
    .v_ld_valid     (mutant_v_ld_valid),
    .v_ld_half      (mutant_v_ld_half),
    .v_ld_word      (mutant_v_ld_word),
    .v_ld_bank      (mutant_v_ld_bank),
    .v_ld_slot      (mutant_v_ld_slot),
    .cv_rd          (mutant_cv_rd),
    .cv_set         (mutant_cv_set),
    .cv_phase       (mutant_cv_phase),
    .v_valid        (mutant_v_valid),
    .v_bank         (mutant_v_bank),
    .v_start        (mutant_v_start),
    .v_bypass       (mutant_v_bypass),
    .v_load_coef    (mutant_v_load_coef),
    .v_sec          (mutant_v_sec),
    .v_sec_idx      (mutant_v_sec_idx),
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
    .win_valid      (mutant_win_valid),
    .win_ctx        (mutant_win_ctx),
    .win_stage      (mutant_win_stage),
    .win_qx         (mutant_win_qx),
    .win_qy         (mutant_win_qy),
    .res_valid      (mutant_res_valid),
    .res_data       (mutant_res_data)
  );

  // The relation is assumed before the first clk edge and checked after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`define HOLDS(condition) \
  if (started) begin \
    assert (condition); \
  end else begin \
    assume (condition); \
  end

`define SAME(name) `HOLDS(u_original.name == u_mutant.name)

`define SAME_IF(valid, name) `HOLDS(!u_original.valid || (u_original.name == u_mutant.name))

  // Vertical issue
  always_comb begin
    `SAME(u_vertical.age)
    `SAME(u_vertical.bank)
    `SAME(u_vertical.count)
    `SAME(u_vertical.cv_phase)
    `SAME(u_vertical.cv_rd)
    `SAME(u_vertical.cv_set)
    `SAME(u_vertical.entries)
    `SAME(u_vertical.job_half)
    `SAME(u_vertical.job_index)
    `SAME(u_vertical.output_tile_end)
    `SAME(u_vertical.pending_bank)
    `SAME(u_vertical.pending_qy)
    `SAME(u_vertical.pending_tag)
    `SAME(u_vertical.pending_tile_end)
    `SAME(u_vertical.pending_valid)
    `SAME(u_vertical.plan_first_lane_slot)
    `SAME(u_vertical.plan_half)
    `SAME(u_vertical.plan_job_start)
    `SAME(u_vertical.plan_lane_slot)
    `SAME(u_vertical.plan_need)
    `SAME(u_vertical.plan_qy)
    `SAME(u_vertical.plan_set)
    `SAME(u_vertical.plan_tag)
    `SAME(u_vertical.plan_tile_end)
    `SAME(u_vertical.plan_valid)
    `SAME(u_vertical.read_pointer)
    `SAME(u_vertical.v_bank)
    `SAME(u_vertical.v_bypass)
    `SAME(u_vertical.v_ld_bank)
    `SAME(u_vertical.v_ld_half)
    `SAME(u_vertical.v_ld_slot)
    `SAME(u_vertical.v_ld_valid)
    `SAME(u_vertical.v_ld_word)
    `SAME(u_vertical.v_load_coef)
    `SAME(u_vertical.v_sec)
    `SAME(u_vertical.v_sec_idx)
    `SAME(u_vertical.v_start)
    `SAME(u_vertical.v_valid)
    `SAME(u_vertical.write_pointer)
    `HOLDS(u_original.u_vertical.v_tag[16:6] == u_mutant.u_vertical.v_tag[16:6])
    `HOLDS(u_original.u_vertical.v_tag[4:0] == u_mutant.u_vertical.v_tag[4:0])
    `SAME_IF(u_vertical.v_valid, u_vertical.v_tag[5])
  end

  // Tag delay
  always_comb begin
    `SAME(u_tag_delay.valid_q)
    for (int stage = 0; stage < V_LAT; stage++) begin
      `HOLDS(u_original.u_tag_delay.data_q[stage][16:6] == u_mutant.u_tag_delay.data_q[stage][16:6])
      `HOLDS(u_original.u_tag_delay.data_q[stage][4:0] == u_mutant.u_tag_delay.data_q[stage][4:0])
      `HOLDS(!u_original.u_tag_delay.valid_q[stage]
             || (u_original.u_tag_delay.data_q[stage][5] == u_mutant.u_tag_delay.data_q[stage][5]))
    end
  end

  // Cost unit
  always_comb begin
    `SAME(u_cost.job_current)
    `SAME(u_cost.job_next)
    `SAME(u_cost.job_write)
    `SAME(u_cost.prior_prim_quarter)
    `SAME(u_cost.prior_prim_sum)
    `SAME(u_cost.prior_prim_valid)
    `SAME(u_cost.prior_sec_quarter)
    `SAME(u_cost.prior_sec_sum)
    `SAME(u_cost.prior_sec_valid)
    `SAME(u_cost.row_prim)
    `SAME(u_cost.row_prim_valid)
    `SAME(u_cost.row_sec)
    `SAME(u_cost.row_sec_valid)
    `SAME(u_cost.total_prim)
    `SAME(u_cost.total_prim_valid)
    `SAME(u_cost.total_sec)
    `SAME(u_cost.total_sec_valid)
    `HOLDS(!u_original.u_cost.row_sec_valid || u_original.u_cost.row_prim_valid)
    `HOLDS(u_original.u_cost.row_index[0] == u_mutant.u_cost.row_index[0])
    `SAME_IF(u_cost.row_prim_valid, u_cost.row_index[1])
    `SAME_IF(u_cost.row_prim_valid, u_cost.row_orig)
    for (int entry = 0; entry < 4; entry++) begin
      `SAME(u_cost.job_store[entry])
    end
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < 8; row++) begin
        `SAME(u_cost.tile[slot][row])
      end
    end
    for (int stage = 1; stage <= 10; stage++) begin
      `SAME(u_cost.stage_tag[stage])
    end
    for (int candidate = 0; candidate < 9; candidate++) begin
      `SAME(u_cost.satd_sum[candidate])
    end
  end

  // Primary SATD engine
  always_comb begin
    `SAME(u_cost.u_prim_satd.rst)
    `SAME(u_cost.u_prim_satd.scan_en)
    `SAME(u_cost.u_prim_satd.in_valid)
    `SAME(u_cost.u_prim_satd.in_pred)
    `SAME_IF(u_cost.u_prim_satd.in_valid, u_cost.u_prim_satd.in_row)
    `SAME_IF(u_cost.u_prim_satd.in_valid, u_cost.u_prim_satd.in_orig)
    assume (u_original.u_cost.u_prim_satd.out_valid == u_mutant.u_cost.u_prim_satd.out_valid);
    assume (u_original.u_cost.u_prim_satd.out_satd == u_mutant.u_cost.u_prim_satd.out_satd);
  end

  // Secondary SATD engine
  always_comb begin
    `SAME(u_cost.u_sec_satd.rst)
    `SAME(u_cost.u_sec_satd.scan_en)
    `SAME(u_cost.u_sec_satd.in_valid)
    `SAME(u_cost.u_sec_satd.in_pred)
    `SAME_IF(u_cost.u_sec_satd.in_valid, u_cost.u_sec_satd.in_row)
    `SAME_IF(u_cost.u_sec_satd.in_valid, u_cost.u_sec_satd.in_orig)
    assume (u_original.u_cost.u_sec_satd.out_valid == u_mutant.u_cost.u_sec_satd.out_valid);
    assume (u_original.u_cost.u_sec_satd.out_satd == u_mutant.u_cost.u_sec_satd.out_satd);
  end

  // Rate and running minimum, apart from the rate costs between them
  always_comb begin
    `SAME(u_cost.u_rate.stage)
    `SAME(u_cost.u_rate.cand)
    `SAME(u_cost.u_rate.centre_x)
    `SAME(u_cost.u_rate.centre_y)
    `SAME(u_cost.u_rate.base_x)
    `SAME(u_cost.u_rate.base_y)
    `SAME(u_cost.u_rate.li)
    `SAME(u_cost.u_minimum.in_valid)
    `SAME(u_cost.u_minimum.in_sec_valid)
    `SAME(u_cost.u_minimum.in_ctx)
    `SAME(u_cost.u_minimum.in_stage)
    `SAME(u_cost.u_minimum.in_cand)
    `SAME(u_cost.u_minimum.in_prim_satd)
    `SAME(u_cost.u_minimum.in_sec_satd)
    `SAME(u_cost.u_minimum.in_centre_x)
    `SAME(u_cost.u_minimum.in_centre_y)
    `SAME(u_cost.u_minimum.in_mvx)
    `SAME(u_cost.u_minimum.in_mvy)
    `SAME(u_cost.u_minimum.in_tag)
    `SAME(u_cost.u_minimum.in_clamped)
  end

  // Outputs of the vertical issue alike, and in the failing case the tag
  // that reaches the cost unit
  always_comb begin
    same_tile_done : assert (original_tile_done == mutant_tile_done);
    same_tile_done_half : assert (original_tile_done_half == mutant_tile_done_half);
    same_v_ld_valid : assert (original_v_ld_valid == mutant_v_ld_valid);
    same_v_ld_half : assert (original_v_ld_half == mutant_v_ld_half);
    same_v_ld_word : assert (original_v_ld_word == mutant_v_ld_word);
    same_v_ld_bank : assert (original_v_ld_bank == mutant_v_ld_bank);
    same_v_ld_slot : assert (original_v_ld_slot == mutant_v_ld_slot);
    same_cv_rd : assert (original_cv_rd == mutant_cv_rd);
    same_cv_set : assert (original_cv_set == mutant_cv_set);
    same_cv_phase : assert (original_cv_phase == mutant_cv_phase);
    same_v_valid : assert (original_v_valid == mutant_v_valid);
    same_v_bank : assert (original_v_bank == mutant_v_bank);
    same_v_start : assert (original_v_start == mutant_v_start);
    same_v_bypass : assert (original_v_bypass == mutant_v_bypass);
    same_v_load_coef : assert (original_v_load_coef == mutant_v_load_coef);
    same_v_sec : assert (original_v_sec == mutant_v_sec);
    same_v_sec_idx : assert (original_v_sec_idx == mutant_v_sec_idx);
`ifdef TAG_COMPARED
    same_vo_tag : assert (u_original.vo_tag == u_mutant.vo_tag);
`endif
  end

endmodule
