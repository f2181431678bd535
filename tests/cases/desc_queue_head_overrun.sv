// =============================================================================
// desc_queue_head_overrun.sv   Queue head refetched while still held
// =============================================================================

// Well after reset, the descriptor queue is made to fetch into a head that
// is still valid for one cycle. The assertion head_free must fire.
module desc_queue_head_overrun;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    wait (achillea_fme_tb.clk_cycle == 400);
    @(negedge achillea_fme_tb.clk);
    force achillea_fme_tb.dut.u_desc_queue.fetching  = 1'b1;
    force achillea_fme_tb.dut.u_desc_queue.out_valid = 1'b1;
    @(negedge achillea_fme_tb.clk);
    release achillea_fme_tb.dut.u_desc_queue.fetching;
    release achillea_fme_tb.dut.u_desc_queue.out_valid;
  end

endmodule

bind achillea_fme_tb desc_queue_head_overrun u_desc_queue_head_overrun ();
