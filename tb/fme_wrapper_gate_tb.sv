// =============================================================================
// fme_wrapper_gate_tb.sv   Memory wrapper clock gates in every mode
// =============================================================================

// The top-level bench never accesses a register file in scan_mode and ties
// scan_en to 0, so each wrapper is driven here with every combination of
// port enable, scan_mode and scan_en. The macro clock checkers are bound as
// in the top-level runs and judge every edge.
module fme_wrapper_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 4000;
  localparam int PORTS  = 4;

  logic        clk       = 1'b0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic        enable [PORTS] = '{default: 1'b0};
  logic        write_enable   = 1'b0;
  logic [7:0]  address        = '0;
  logic [63:0] write_data     = '0;
  logic [63:0] large_data;
  logic [63:0] small_data;
  logic [63:0] file_data;

  // ===========================================================================
  // Wrappers
  // ===========================================================================

  fme_sram_256x64 u_sram_256x64 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .en        (enable[0]),
    .we        (write_enable),
    .addr      (address),
    .wdata     (write_data),
    .rdata     (large_data)
  );

  fme_sram_128x64 u_sram_128x64 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .en        (enable[1]),
    .we        (write_enable),
    .addr      (address[6:0]),
    .wdata     (write_data),
    .rdata     (small_data)
  );

  fme_rf_64x64 u_rf_64x64 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rd_en     (enable[2]),
    .rd_addr   (address[5:0]),
    .rd_data   (file_data),
    .wr_en     (enable[3]),
    .wr_addr   (~address[5:0]),
    .wr_data   (write_data)
  );

  // ===========================================================================
  // Stimulus, away from the rising edge
  // ===========================================================================

  bit seen [PORTS][8] = '{default: '{default: 1'b0}};

  initial begin
    fme_macro_trace::reset_seen = 1'b1;
    fme_macro_trace::released   = 1'b1;
    forever #0.5 clk = ~clk;
  end

  always @(negedge clk) begin
    scan_mode    = ($urandom_range(3) == 0);
    scan_en      = ($urandom_range(3) == 0);
    write_enable = $urandom_range(1);
    address      = $urandom();
    write_data   = {$urandom(), $urandom()};
    foreach (enable[port]) begin
      enable[port] = $urandom_range(1);
    end
    fme_macro_trace::scan_en_level   = scan_en;
    fme_macro_trace::scan_mode_level = scan_mode;
  end

  always @(posedge clk) begin
    foreach (enable[port]) begin
      seen[port][{enable[port], scan_mode, scan_en}] = 1'b1;
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  initial begin
    int checked;
    int missing;
    repeat (CYCLES) @(posedge clk);
    checked = 0;
    missing = 0;
    foreach (fme_macro_trace::pins_checked[group]) begin
      checked += fme_macro_trace::pins_checked[group];
    end
    if (checked != PORTS) begin
      fme_bench_trace::fail($sformatf("%0d wrapper clock pins checked, %0d expected", checked, PORTS));
    end
    foreach (seen[port, mode]) begin
      missing += !seen[port][mode];
    end
    if (missing != 0) begin
      fme_bench_trace::fail($sformatf("%0d combinations of enable, scan_mode and scan_en not driven", missing));
    end
    if (fme_bench_trace::errors == 0) begin
      $display("WRAPPER GATES PASS");
    end else begin
      $display("WRAPPER GATES FAIL");
    end
    $finish;
  end

endmodule
