// =============================================================================
// stray_macro_wrapper.sv   Memories and a clock gate outside the groups
// =============================================================================

// Elaborated as a second top level beside the bench, since a bind may not
// place the wrapper. The wrapper's clock pin belongs to no macro group, the
// bare macro's pin to no wrapper and the bare gate to no check, so the
// group, pin and gate counts must all fail.
module stray_macro_wrapper;

  logic        clk = 1'b0;
  logic [63:0] read_data;
  logic [63:0] bare_data;
  logic        gated_clk;

  fme_sram_128x64 u_sram (
    .clk       (clk),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .en        (1'b0),
    .we        (1'b0),
    .addr      ('0),
    .wdata     ('0),
    .rdata     (read_data)
  );

  fakeram7_128x64 u_bare_macro (
    .clk     (clk),
    .ce_in   (1'b0),
    .we_in   (1'b0),
    .addr_in ('0),
    .wd_in   ('0),
    .rd_out  (bare_data)
  );

  fme_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (1'b0),
    .test_en (1'b0),
    .gclk    (gated_clk)
  );

endmodule
