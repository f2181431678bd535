// =============================================================================
// fme_state_check.sv   Result queue count and coefficient tap checks
// =============================================================================

// The result queue's count must equal the entries it holds: those in the
// register file, the one being fetched and the one in the output register.
// The sequencer admits blocks against this count, and a bench run can pass
// with a count that drifts, because a high count only stalls admission.
module fme_queue_count_check (
  input logic       clk,
  input logic       rst,
  input logic [6:0] used,
  input logic [6:0] stored,
  input logic       fetching,
  input logic       out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  bit reported = 1'b0;

  always @(posedge clk) begin
    if (fme_macro_trace::reset_seen && $sampled(rst) === 1'b0 && !reported
        && $sampled(used) !== $sampled(stored) + 7'($sampled(fetching)) + 7'($sampled(out_valid))) begin
      fme_bench_trace::fail($sformatf("%m: count %0d, holding %0d", $sampled(used),
                                      $sampled(stored) + 7'($sampled(fetching)) + 7'($sampled(out_valid))));
      reported = 1'b1;
    end
  end

endmodule

// The coefficient taps may change only in the cycle after a table read.
// Behind a gated macro clock the read data holds between reads, so taps
// taken in other cycles could go unseen until a table write changes it.
module fme_tap_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             read_valid,
  input logic [WIDTH-1:0] taps
);

  timeunit 1ns;
  timeprecision 1ps;

  bit               reported = 1'b0;
  logic             loaded   = 1'b0;
  logic [WIDTH-1:0] last_taps;

  always @(posedge clk) begin
    loaded = ($sampled(read_valid) === 1'b1);
  end

  // The taps settle between edges
  always @(negedge clk) begin
    if (fme_macro_trace::reset_seen && !reported && !loaded && taps !== last_taps) begin
      fme_bench_trace::fail($sformatf("%m: taps changed with no read"));
      reported = 1'b1;
    end
    last_taps = taps;
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind fme_result_queue fme_queue_count_check u_count_check (
  .clk       (clk),
  .rst       (rst),
  .used      (used),
  .stored    (stored),
  .fetching  (fetching),
  .out_valid (out_valid)
);

bind fme_coef fme_tap_hold_check #(.WIDTH($bits(h_taps))) u_h_tap_check (
  .clk        (clk),
  .read_valid (h_read_valid),
  .taps       (h_taps)
);

bind fme_coef fme_tap_hold_check #(.WIDTH($bits(v_taps))) u_v_tap_check (
  .clk        (clk),
  .read_valid (v_read_valid),
  .taps       (v_taps)
);
