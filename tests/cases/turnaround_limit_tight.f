// =============================================================================
// turnaround_limit_tight.f   Turnaround bound of 2, below the design's 4
// =============================================================================
+turnaround_limit=2
