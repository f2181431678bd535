// =============================================================================
// macro_gate_held_open.sv   Result queue write gate held open
// =============================================================================

// From cycle 400 on, the enable of the result queue's write clock gate is
// held at 1. Writes still follow wen_in, so the bench's results stay right,
// and the macro clock check must report pulses with no write.
module macro_gate_held_open;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    wait (achillea_fme_tb.clk_cycle == 400);
    @(negedge achillea_fme_tb.clk);
    force achillea_fme_tb.dut.u_result_queue.u_store.u_write_gate.u_icg.ENA = 1'b1;
  end

endmodule

bind achillea_fme_tb macro_gate_held_open u_macro_gate_held_open ();
