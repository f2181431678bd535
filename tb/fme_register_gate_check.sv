// =============================================================================
// fme_register_gate_check.sv   Register clock gates pulse on load
// =============================================================================

// The original tile and table gates must run their registers' clock exactly
// in the cycles that load them, in reset and while scan_en is 1. The load
// condition is taken from the unit's own inputs and state, not from the
// gate's enable, so a fault in the enable or its wiring is seen.
module fme_register_gate_check (
  input logic clk,
  input logic reset,
  input logic load,
  input logic gated_clock
);

  timeunit 1ns;
  timeprecision 1ps;

  import fme_macro_trace::*;

  string path;
  bit    judged    = 1'b0;
  logic  pulse_due = 1'b0;
  int    pulses    = 0;
  bit    reported  = 1'b0;

  initial begin
    path = $sformatf("%m");
    register_gates++;
  end

  function automatic void report(string message);
    if (!reported) begin
      fme_bench_trace::fail($sformatf("%s: %s", path, message));
      reported = 1'b1;
    end
  endfunction

  always @(posedge gated_clock) begin
    pulses++;
  end

  always @(posedge clk) begin
    pulse_due = $sampled(load) | $sampled(reset) | scan_en_level;
    judged    = reset_seen;
  end

  // The gated clock rises in the time step of the clk edge
  always @(negedge clk) begin
    if (judged && $isunknown(pulse_due)) begin
      report("has an unknown load or reset");
    end else if (judged && pulse_due === 1'b1 && pulses == 0) begin
      report("clock not pulsed for a load, reset or scan_en");
    end else if (judged && pulse_due === 1'b0 && pulses != 0) begin
      report("clock pulsed with no load, reset or scan_en");
    end
    pulses = 0;
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind fme_cost fme_register_gate_check u_tile_gate_check (
  .clk         (clk),
  .reset       (rst),
  .load        (org_valid),
  .gated_clock (tile_clk)
);

bind fme_ctrl_table fme_register_gate_check u_table_gate_check (
  .clk         (clk),
  .reset       (rst),
  .load        (perform & ~is_coef & write),
  .gated_clock (table_clk)
);
