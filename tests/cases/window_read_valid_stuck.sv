// =============================================================================
// window_read_valid_stuck.sv   Window read stage held valid, gates left open
// =============================================================================

// The window's read stage valid is held at 1, as mutant 0 of the sign-off
// draw does. Stale tags then reach the lanes with their enables set, so the
// lane gates stay open at rest while no port changes.
module window_read_valid_stuck;

  initial begin
    force achillea_fme_tb.dut.u_window.read_valid = 1'b1;
  end

endmodule

bind achillea_fme_tb window_read_valid_stuck u_window_read_valid_stuck ();
