// =============================================================================
// fme_gated_checks.f   Bound checkers for the gated macro clocks
// =============================================================================
+bound_checks
fme_stage_turnaround.sv
fme_macro_trace.sv
fme_rest_gate_check.sv
fme_macro_clock_check.sv
fme_register_gate_check.sv
fme_state_check.sv
fme_macro_summary.sv
