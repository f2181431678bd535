// =============================================================================
// table_gate_held_open.sv   Table clock gate held open
// =============================================================================

// From cycle 400 on, the enable of the rate and lambda table gate is held at
// 1. The tables still load only on their own writes, so the bench's results
// stay right, and the register gate check must report pulses with no load.
module table_gate_held_open;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    wait (achillea_fme_tb.clk_cycle == 400);
    @(negedge achillea_fme_tb.clk);
    force achillea_fme_tb.dut.u_ctrl.u_table.u_table_gate.u_icg.ENA = 1'b1;
  end

endmodule

bind achillea_fme_tb table_gate_held_open u_table_gate_held_open ();
