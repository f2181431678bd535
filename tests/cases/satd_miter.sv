// =============================================================================
// satd_miter.sv   SATD engine, inputs that differ while idle
// =============================================================================

// Two engines share every input but the row and the original samples, which
// may differ while in_valid is low, as the cost unit's input row may under
// mutant 102. From any pair of states in the relation below, the relation
// must hold in every later cycle and the outputs must agree.
module satd_miter
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [4*SAMPLE_W-1:0] in_pred,
  input  logic [1:0]            original_row,
  input  logic [4*SAMPLE_W-1:0] original_orig,
  input  logic [1:0]            other_row,
  input  logic [4*SAMPLE_W-1:0] other_orig
);

  logic                original_out_valid;
  logic [SAMPLE_W+6:0] original_out_satd;
  logic                other_out_valid;
  logic [SAMPLE_W+6:0] other_out_satd;

  fme_satd u_original (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_row    (original_row),
    .in_pred   (in_pred),
    .in_orig   (original_orig),
    .out_valid (original_out_valid),
    .out_satd  (original_out_satd)
  );

  fme_satd u_other (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_row    (other_row),
    .in_pred   (in_pred),
    .in_orig   (other_orig),
    .out_valid (other_out_valid),
    .out_satd  (other_out_satd)
  );

  always_comb begin
    if (in_valid) begin
      assume (original_row == other_row);
      assume (original_orig == other_orig);
    end
  end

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

`define SAME(name) `HOLDS(u_original.name == u_other.name)

`define SAME_IF(valid, name) `HOLDS(!u_original.valid || (u_original.name == u_other.name))

  // Valid stages, clock gate and the sums behind the transform
  always_comb begin
    `SAME(residual_valid)
    `SAME(butterfly_valid)
    `SAME(term_valid)
    `SAME(quarter_valid)
    `SAME(pair_sum_valid)
    `SAME(half_sum_valid)
    `SAME(out_valid)
    `SAME(out_satd)
    `SAME(u_clock_gate.u_icg.enable_latch)
    for (int index = 0; index < 16; index++) begin
      `SAME(transform[index])
    end
    for (int pair = 0; pair < 8; pair++) begin
      `SAME(pair_sum[pair])
    end
    for (int half = 0; half < 2; half++) begin
      `SAME(half_sum[half])
    end
  end

  // Stages that may hold a stale row while their valid is low
  always_comb begin
    `SAME_IF(residual_valid, residual_row)
    `SAME_IF(butterfly_valid, butterfly_row)
    `SAME_IF(term_valid, term_first)
    `SAME_IF(term_valid, term_last)
    `SAME_IF(term_valid, term_negative)
    for (int column = 0; column < 4; column++) begin
      `SAME_IF(residual_valid, residual[column])
      `SAME_IF(butterfly_valid, butterfly[column])
      `SAME_IF(term_valid, row_term[column])
    end
  end

  // Outputs alike
  always_comb begin
    same_out_valid : assert (original_out_valid == other_out_valid);
    same_out_satd  : assert (original_out_satd == other_out_satd);
  end

endmodule
