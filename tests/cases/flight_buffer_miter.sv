// =============================================================================
// flight_buffer_miter.sv   Sequencer contexts against mutant 107
// =============================================================================

// Both copies power up alike, take a reset in the first cycle and see the
// same free inputs. From the first reset on, the properties of flight_bound
// and flight_order are assumed of the original copy, and every output must
// agree in every cycle. They are stated again here, because the open formal
// front end does not read the RTL's concurrent assertions.
`ifndef FLIGHT_LIMIT
`define FLIGHT_LIMIT 3
`endif

module flight_buffer_miter
  import fme_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            d_valid,
  input  logic [63:0]     d_data,
  input  logic [1:0]      win_full,
  input  logic [1:0]      org_full,
  input  logic            win_valid,
  input  logic            win_ctx,
  input  logic [1:0]      win_stage,
  input  logic [2:0]      win_qx,
  input  logic [2:0]      win_qy,
  input  logic [6:0]      rq_used,
  input  logic            admit_first,
  input  logic            admit_second,
  input  logic            round_done
);

  // Outputs of each copy
  logic            original_d_ready;
  logic [1:0]      original_win_release;
  logic [1:0]      original_org_release;
  logic [1:0]      original_held;
  logic [1:0]      original_buffer;
  logic [1:0][7:0] original_mvx;
  logic [1:0][7:0] original_mvy;
  logic [1:0][9:0] original_pmvx;
  logic [1:0][9:0] original_pmvy;
  logic [1:0][3:0] original_lambda_index;
  logic [1:0][7:0] original_tag;
  logic [1:0][2:0] original_block_x;
  logic [1:0][2:0] original_block_y;
  logic [1:0][1:0] original_last_column;
  logic [1:0][1:0] original_last_row;
  logic [1:0][2:0] original_filter_set;
  logic [1:0]      original_clamped;
  logic [1:0]      original_a_done;
  logic [1:0]      original_b_done;
  logic [1:0][2:0] original_a_qx;
  logic [1:0][2:0] original_a_qy;
  logic [1:0][2:0] original_b_qx;
  logic [1:0][2:0] original_b_qy;
  logic            original_idle;
  logic            mutant_d_ready;
  logic [1:0]      mutant_win_release;
  logic [1:0]      mutant_org_release;
  logic [1:0]      mutant_held;
  logic [1:0]      mutant_buffer;
  logic [1:0][7:0] mutant_mvx;
  logic [1:0][7:0] mutant_mvy;
  logic [1:0][9:0] mutant_pmvx;
  logic [1:0][9:0] mutant_pmvy;
  logic [1:0][3:0] mutant_lambda_index;
  logic [1:0][7:0] mutant_tag;
  logic [1:0][2:0] mutant_block_x;
  logic [1:0][2:0] mutant_block_y;
  logic [1:0][1:0] mutant_last_column;
  logic [1:0][1:0] mutant_last_row;
  logic [1:0][2:0] mutant_filter_set;
  logic [1:0]      mutant_clamped;
  logic [1:0]      mutant_a_done;
  logic [1:0]      mutant_b_done;
  logic [1:0][2:0] mutant_a_qx;
  logic [1:0][2:0] mutant_a_qy;
  logic [1:0][2:0] mutant_b_qx;
  logic [1:0][2:0] mutant_b_qy;
  logic            mutant_idle;

  fme_seq_context u_original (
    .clk          (clk),
    .rst          (rst),
    .d_valid      (d_valid),
    .d_data       (d_data),
    .d_ready      (original_d_ready),
    .win_full     (win_full),
    .org_full     (org_full),
    .win_release  (original_win_release),
    .org_release  (original_org_release),
    .win_valid    (win_valid),
    .win_ctx      (win_ctx),
    .win_stage    (win_stage),
    .win_qx       (win_qx),
    .win_qy       (win_qy),
    .rq_used      (rq_used),
    .admit_first  (admit_first),
    .admit_second (admit_second),
    .round_done   (round_done),
    .held         (original_held),
    .buffer       (original_buffer),
    .mvx          (original_mvx),
    .mvy          (original_mvy),
    .pmvx         (original_pmvx),
    .pmvy         (original_pmvy),
    .lambda_index (original_lambda_index),
    .tag          (original_tag),
    .block_x      (original_block_x),
    .block_y      (original_block_y),
    .last_column  (original_last_column),
    .last_row     (original_last_row),
    .filter_set   (original_filter_set),
    .clamped      (original_clamped),
    .a_done       (original_a_done),
    .b_done       (original_b_done),
    .a_qx         (original_a_qx),
    .a_qy         (original_a_qy),
    .b_qx         (original_b_qx),
    .b_qy         (original_b_qy),
    .idle         (original_idle)
  );

  fme_seq_context_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .d_valid      (d_valid),
    .d_data       (d_data),
    .d_ready      (mutant_d_ready),
    .win_full     (win_full),
    .org_full     (org_full),
    .win_release  (mutant_win_release),
    .org_release  (mutant_org_release),
    .win_valid    (win_valid),
    .win_ctx      (win_ctx),
    .win_stage    (win_stage),
    .win_qx       (win_qx),
    .win_qy       (win_qy),
    .rq_used      (rq_used),
    .admit_first  (admit_first),
    .admit_second (admit_second),
    .round_done   (round_done),
    .held         (mutant_held),
    .buffer       (mutant_buffer),
    .mvx          (mutant_mvx),
    .mvy          (mutant_mvy),
    .pmvx         (mutant_pmvx),
    .pmvy         (mutant_pmvy),
    .lambda_index (mutant_lambda_index),
    .tag          (mutant_tag),
    .block_x      (mutant_block_x),
    .block_y      (mutant_block_y),
    .last_column  (mutant_last_column),
    .last_row     (mutant_last_row),
    .filter_set   (mutant_filter_set),
    .clamped      (mutant_clamped),
    .a_done       (mutant_a_done),
    .b_done       (mutant_b_done),
    .a_qx         (mutant_a_qx),
    .a_qy         (mutant_a_qy),
    .b_qx         (mutant_b_qx),
    .b_qy         (mutant_b_qy),
    .idle         (mutant_idle)
  );

  // Same power-up state and a reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_original.desc_valid == u_mutant.desc_valid);
      assume (u_original.desc == u_mutant.desc);
      assume (u_original.desc_last == u_mutant.desc_last);
      assume (u_original.desc_ctu_end == u_mutant.desc_ctu_end);
      assume (u_original.desc_tag == u_mutant.desc_tag);
      assume (u_original.desc_clamped == u_mutant.desc_clamped);
      assume (u_original.ctu_buffer == u_mutant.ctu_buffer);
      assume (u_original.release_wait == u_mutant.release_wait);
      assume (u_original.empty_wait == u_mutant.empty_wait);
      assume (u_original.flight_buffer == u_mutant.flight_buffer);
      assume (u_original.flight_last == u_mutant.flight_last);
      assume (u_original.flight_head == u_mutant.flight_head);
      assume (u_original.flight_tail == u_mutant.flight_tail);
      assume (u_original.flight_count == u_mutant.flight_count);
      assume (u_original.win_release == u_mutant.win_release);
      assume (u_original.org_release == u_mutant.org_release);
      assume (u_original.held == u_mutant.held);
      assume (u_original.a_done == u_mutant.a_done);
      assume (u_original.b_done == u_mutant.b_done);
      assume (u_original.buffer == u_mutant.buffer);
      assume (u_original.mvx == u_mutant.mvx);
      assume (u_original.mvy == u_mutant.mvy);
      assume (u_original.pmvx == u_mutant.pmvx);
      assume (u_original.pmvy == u_mutant.pmvy);
      assume (u_original.lambda_index == u_mutant.lambda_index);
      assume (u_original.tag == u_mutant.tag);
      assume (u_original.block_x == u_mutant.block_x);
      assume (u_original.block_y == u_mutant.block_y);
      assume (u_original.last_column == u_mutant.last_column);
      assume (u_original.last_row == u_mutant.last_row);
      assume (u_original.filter_set == u_mutant.filter_set);
      assume (u_original.clamped == u_mutant.clamped);
      assume (u_original.a_qx == u_mutant.a_qx);
      assume (u_original.a_qy == u_mutant.a_qy);
      assume (u_original.b_qx == u_mutant.b_qx);
      assume (u_original.b_qy == u_mutant.b_qy);
    end
  end

  // The properties flight_bound and flight_order of fme_seq_context.sv,
  // assumed of the original copy from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The limit is 3 unless the run names another (4 in the failing case)
  always_comb begin
    if (reset_seen && !rst) begin
      assume (u_original.flight_count <= 3'(`FLIGHT_LIMIT));
      if (u_original.flight_pop) begin
        assume (u_original.flight_count != 3'd0);
      end
    end
  end

  // Every output alike
  always_comb begin
    same_d_ready : assert (original_d_ready == mutant_d_ready);
    same_win_release : assert (original_win_release == mutant_win_release);
    same_org_release : assert (original_org_release == mutant_org_release);
    same_held : assert (original_held == mutant_held);
    same_buffer : assert (original_buffer == mutant_buffer);
    same_mvx : assert (original_mvx == mutant_mvx);
    same_mvy : assert (original_mvy == mutant_mvy);
    same_pmvx : assert (original_pmvx == mutant_pmvx);
    same_pmvy : assert (original_pmvy == mutant_pmvy);
    same_lambda_index : assert (original_lambda_index == mutant_lambda_index);
    same_tag : assert (original_tag == mutant_tag);
    same_block_x : assert (original_block_x == mutant_block_x);
    same_block_y : assert (original_block_y == mutant_block_y);
    same_last_column : assert (original_last_column == mutant_last_column);
    same_last_row : assert (original_last_row == mutant_last_row);
    same_filter_set : assert (original_filter_set == mutant_filter_set);
    same_clamped : assert (original_clamped == mutant_clamped);
    same_a_done : assert (original_a_done == mutant_a_done);
    same_b_done : assert (original_b_done == mutant_b_done);
    same_a_qx : assert (original_a_qx == mutant_a_qx);
    same_a_qy : assert (original_a_qy == mutant_a_qy);
    same_b_qx : assert (original_b_qx == mutant_b_qx);
    same_b_qy : assert (original_b_qy == mutant_b_qy);
    same_idle : assert (original_idle == mutant_idle);
  end

endmodule
