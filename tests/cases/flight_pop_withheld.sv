// =============================================================================
// flight_pop_withheld.sv   Stage C winners kept from the flight list
// =============================================================================

// From cycle 400 on, the flight list no longer sees stage C winners, so
// every admitted block stays counted. The fourth one must fire the assertion
// flight_bound.
module flight_pop_withheld;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    wait (achillea_fme_tb.clk_cycle == 400);
    @(negedge achillea_fme_tb.clk);
    force achillea_fme_tb.dut.u_seq.u_context.flight_pop = 1'b0;
  end

endmodule

bind achillea_fme_tb flight_pop_withheld u_flight_pop_withheld ();
