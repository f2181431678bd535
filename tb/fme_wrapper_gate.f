// =============================================================================
// fme_wrapper_gate.f   Memory wrapper gate bench and its sources
// =============================================================================
../rtl/fme_clock_gate.sv
../rtl/fme_sram_256x64.sv
../rtl/fme_sram_128x64.sv
../rtl/fme_rf_64x64.sv
../model/macros/fakeram_256x64.sv
../model/macros/fakeram7_128x64.sv
../model/macros/fakeregfile_64x64.sv
../model/cells/ICGx2_ASAP7_75t_L.sv
fme_bench_trace.sv
fme_macro_trace.sv
fme_macro_clock_check.sv
fme_wrapper_gate_tb.sv
