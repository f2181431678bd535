// =============================================================================
// fme_macro_summary.sv   Macro gate counts and access shares
// =============================================================================

module fme_macro_summary
  import fme_macro_trace::*;
#(
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic scan_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  // Clock pins by group, from the memory table of the specification
  int expected_pins [GROUPS] = '{
    WINDOW_0:     8,
    WINDOW_1:     8,
    ORIGINAL:     6,
    COEFFICIENTS: 4,
    H_TO_V:       2 * LANES,
    DESC_QUEUE:   2,
    RESULT_QUEUE: 2,
    OUTSIDE:      0
  };

  // Original tile and table gates
  localparam int REGISTER_GATES = 2;

  always_comb begin
    scan_en_level   = scan_en;
    scan_mode_level = scan_mode;
  end

  // ---------------------------------------------------------------------------
  // Counts, once every bound instance has registered
  // ---------------------------------------------------------------------------

  initial begin
    int checked;
    int expected;
    @(posedge clk);
    checked  = 0;
    expected = 0;
    for (int group = 0; group < GROUPS; group++) begin
      checked  += pins_checked[group];
      expected += expected_pins[group];
      if (pins_checked[group] != expected_pins[group]) begin
        fme_bench_trace::fail($sformatf("%s: %0d macro clock gates checked, %0d expected",
                                        group_name(group), pins_checked[group], expected_pins[group]));
      end
    end
    if (checked != expected) begin
      fme_bench_trace::fail($sformatf("%0d macro clock gates checked, %0d expected", checked, expected));
    end
    if (macro_pins != checked) begin
      fme_bench_trace::fail($sformatf("%0d macro clock pins in the design, %0d checked", macro_pins, checked));
    end
    if (register_gates != REGISTER_GATES) begin
      fme_bench_trace::fail($sformatf("%0d register clock gates checked, %0d expected",
                                      register_gates, REGISTER_GATES));
    end
    if (gate_cells != checked + fme_bench_trace::gate_count + register_gates) begin
      fme_bench_trace::fail($sformatf("%0d clock gates in the design, %0d checked",
                                      gate_cells, checked + fme_bench_trace::gate_count + register_gates));
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles from the first reset release
  // ---------------------------------------------------------------------------

  logic reset_at_edge = 1'bx;

  always @(posedge clk) begin
    reset_at_edge = $sampled(rst);
  end

  // The checkers flag accesses at the rising edge, and they are summed here
  // at the falling edge, away from it. Port enables are known from the first
  // edge that took the reset.
  always @(negedge clk) begin
    if (released) begin
      total_cycles++;
      for (int group = 0; group < GROUPS; group++) begin
        for (int port = READ; port <= WRITE; port++) begin
          if (accessed[group][port]) begin
            access_cycles[group][port]++;
          end
          accessed[group][port] = 1'b0;
        end
      end
    end
    if (reset_at_edge === 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen && reset_at_edge === 1'b0) begin
      released = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access shares
  // ---------------------------------------------------------------------------

  // Columns: group, port, cycles with an access to any macro of the group,
  // cycles of the run, their share, and the mean share of one macro (%)
  final begin
    real share;
    real macro_share;
    for (int group = 0; group < OUTSIDE; group++) begin
      for (int port = READ; port <= WRITE; port++) begin
        share       = 0.0;
        macro_share = 0.0;
        if (total_cycles > 0) begin
          share = 100.0 * access_cycles[group][port] / total_cycles;
        end
        if (total_cycles > 0 && pins_checked[group] > 0) begin
          macro_share = 100.0 * macro_access_cycles[group][port] / total_cycles
                        / (group >= H_TO_V ? pins_checked[group] / 2 : pins_checked[group]);
        end
        $display("FIGURE macro_access %s %s %0d %0d %0.2f %0.2f", group_name(group),
                 port == WRITE ? "write" : "read", access_cycles[group][port], total_cycles,
                 share, macro_share);
      end
    end
  end

endmodule

// =============================================================================
// Scan shift probe
// =============================================================================

// The bench ties scan_en to 0. With +scan_shift, scan_en follows scan_mode,
// as in shift, so that every gate's test enable is exercised.
module fme_scan_shift_probe (
  input logic scan_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    if ($test$plusargs("scan_shift")) begin
      forever begin
        @(scan_mode);
        if (scan_mode === 1'b1) begin
          force achillea_fme_tb.dut.scan_en = 1'b1;
        end else begin
          release achillea_fme_tb.dut.scan_en;
        end
      end
    end
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind achillea_fme fme_macro_summary #(.LANES(LANES)) u_macro_summary (
  .clk       (clk),
  .rst       (rst),
  .scan_en   (scan_en),
  .scan_mode (scan_mode)
);

bind achillea_fme_tb fme_scan_shift_probe u_scan_shift_probe (
  .scan_mode (scan_mode)
);
