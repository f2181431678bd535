// =============================================================================
// fme_rest_gate_check.sv   Lane and SATD clock gates closed at rest
// =============================================================================

// Only the lane and SATD gates belong to the engine's rest. The macro gates
// open for every table write over the bus, engine at rest or not, and are
// checked access by access in fme_macro_clock_check.sv. This check is
// therefore bound into the two units and reads their gate cell's pins, and
// only its instances count into the bench's gate count.
module fme_rest_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  bit open_reported = 1'b0;
  bit test_reported = 1'b0;

  initial begin
    fme_bench_trace::gate_count++;
  end

  // The enable settles between edges. A gate is reported once.
  always @(negedge clk) begin
    if (fme_bench_trace::engine_quiet && enable !== 1'b0 && !open_reported) begin
      fme_bench_trace::fail($sformatf("clock gate %m open with no block in flight"));
      open_reported = 1'b1;
    end
  end

  // scan_en changes only away from the rising edge
  always @(posedge clk) begin
    if ($sampled(test_enable) !== fme_macro_trace::scan_en_level && !test_reported) begin
      fme_bench_trace::fail($sformatf("clock gate %m test enable %b while scan_en is %b",
                                      $sampled(test_enable), fme_macro_trace::scan_en_level));
      test_reported = 1'b1;
    end
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind fme_lane fme_rest_gate_check u_rest_gate_check (
  .clk         (u_clock_gate.u_icg.CLK),
  .enable      (u_clock_gate.u_icg.ENA),
  .test_enable (u_clock_gate.u_icg.SE)
);

bind fme_satd fme_rest_gate_check u_rest_gate_check (
  .clk         (u_clock_gate.u_icg.CLK),
  .enable      (u_clock_gate.u_icg.ENA),
  .test_enable (u_clock_gate.u_icg.SE)
);
