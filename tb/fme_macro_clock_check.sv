// =============================================================================
// fme_macro_clock_check.sv   Macro clock pins pulse exactly on access
// =============================================================================

// A macro clock pin must pulse at a rising edge of clk exactly when its port
// asks for an access (the wrapper's port enable while scan_mode is 0) or
// scan_en is 1, and the macro's own enable pin must carry that access. The
// check watches the macro's pins and takes scan_en and scan_mode from the
// top level, so that a fault in the gate, its enable, its test enable or the
// wiring down to the wrapper is seen.
module fme_macro_clock_check #(
  parameter string PIN = "clock"
) (
  input logic clk,
  input logic port_enable,
  input logic macro_clock,
  input logic macro_enable,
  input logic macro_write
);

  timeunit 1ns;
  timeprecision 1ps;

  import fme_macro_trace::*;

  string  path;
  group_t group;
  bit     judged     = 1'b0;
  logic   access     = 1'b0;
  logic   pulse_due  = 1'b0;
  int     pulses     = 0;
  bit     reported   = 1'b0;

  initial begin
    path  = $sformatf("%m");
    group = group_of(path);
    pins_checked[group]++;
  end

  function automatic void report(string message);
    if (!reported) begin
      fme_bench_trace::fail($sformatf("%s: %s %s", path, PIN, message));
      reported = 1'b1;
    end
  endfunction

  always @(posedge macro_clock) begin
    pulses++;
  end

  // ---------------------------------------------------------------------------
  // Port request and macro pins at the rising edge
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    logic enable_pin;
    logic write_pin;
    access     = $sampled(port_enable) & ~scan_mode_level;
    pulse_due  = access | scan_en_level;
    enable_pin = $sampled(macro_enable);
    write_pin  = $sampled(macro_write);
    judged     = reset_seen;

    if (judged) begin
      if ($isunknown(pulse_due)) begin
        report("has an unknown port enable");
      end else if (enable_pin !== access) begin
        report($sformatf("enable pin is %b while the port asks for %b", enable_pin, access));
      end
    end

    // Accesses for the figures
    if (released && enable_pin === 1'b1 && !$isunknown(write_pin)) begin
      accessed[group][write_pin ? WRITE : READ] = 1'b1;
      macro_access_cycles[group][write_pin ? WRITE : READ]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Pulses seen at the pin in the cycle
  // ---------------------------------------------------------------------------

  // The pin rises in the time step of the clk edge, so the count is judged at
  // the falling edge that follows.
  always @(negedge clk) begin
    if (judged && pulse_due === 1'b1 && pulses == 0) begin
      report(access ? "not pulsed for an access" : "not pulsed while scan_en is 1");
    end else if (judged && pulse_due === 1'b0 && pulses != 0) begin
      report("pulsed with no access and scan_en 0");
    end else if (judged && pulses > 1) begin
      report($sformatf("pulsed %0d times in one cycle", pulses));
    end
    pulses = 0;
  end

endmodule

// =============================================================================
// Census of macro clock pins and gate cells
// =============================================================================

module fme_macro_pin_census #(
  parameter int PINS = 1
);

  initial begin
    fme_macro_trace::macro_pins += PINS;
  end

endmodule

module fme_gate_census;

  initial begin
    fme_macro_trace::gate_cells++;
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind fme_sram_256x64 fme_macro_clock_check u_clock_check (
  .clk          (clk),
  .port_enable  (en),
  .macro_clock  (u_macro.clk),
  .macro_enable (u_macro.ce_in),
  .macro_write  (u_macro.we_in)
);

bind fme_sram_128x64 fme_macro_clock_check u_clock_check (
  .clk          (clk),
  .port_enable  (en),
  .macro_clock  (u_macro.clk),
  .macro_enable (u_macro.ce_in),
  .macro_write  (u_macro.we_in)
);

bind fme_rf_64x64 fme_macro_clock_check #(.PIN("read clock")) u_read_clock_check (
  .clk          (clk),
  .port_enable  (rd_en),
  .macro_clock  (u_macro.rclk),
  .macro_enable (u_macro.ren_in),
  .macro_write  (1'b0)
);

bind fme_rf_64x64 fme_macro_clock_check #(.PIN("write clock")) u_write_clock_check (
  .clk          (clk),
  .port_enable  (wr_en),
  .macro_clock  (u_macro.wclk),
  .macro_enable (u_macro.wen_in),
  .macro_write  (1'b1)
);

// Clock pins of every macro model
bind fakeram_256x64    fme_macro_pin_census #(.PINS(1)) u_pin_census ();
bind fakeram7_128x64   fme_macro_pin_census #(.PINS(1)) u_pin_census ();
bind fakeregfile_64x64 fme_macro_pin_census #(.PINS(2)) u_pin_census ();

// Every LVT gate cell that synthesis and layout may use
bind ICGx1_ASAP7_75t_L        fme_gate_census u_gate_census ();
bind ICGx2_ASAP7_75t_L        fme_gate_census u_gate_census ();
bind ICGx2p67DC_ASAP7_75t_L   fme_gate_census u_gate_census ();
bind ICGx3_ASAP7_75t_L        fme_gate_census u_gate_census ();
bind ICGx4_ASAP7_75t_L        fme_gate_census u_gate_census ();
bind ICGx4DC_ASAP7_75t_L      fme_gate_census u_gate_census ();
bind ICGx5_ASAP7_75t_L        fme_gate_census u_gate_census ();
bind ICGx5p33DC_ASAP7_75t_L   fme_gate_census u_gate_census ();
bind ICGx6p67DC_ASAP7_75t_L   fme_gate_census u_gate_census ();
bind ICGx8DC_ASAP7_75t_L      fme_gate_census u_gate_census ();
