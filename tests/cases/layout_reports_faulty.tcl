# =============================================================================
# layout_reports_faulty.tcl   Final reports with a fault and a miss
# =============================================================================
#
# Usage: tclsh tests/cases/layout_reports_faulty.tcl LAYOUT_DIR OUT_DIR
#
# Copies the final summary and slack table with three router violations, one
# unrouted net and a clk setup miss of -12.5 ps written in.

lassign $argv layout_dir out_dir
file mkdir $out_dir

proc rewrite {from to edits} {
    set channel [open $from r]
    set text [read $channel]
    close $channel
    foreach {pattern replacement} $edits {
        if {[regsub -line -- $pattern $text $replacement text] != 1} {
            puts stderr "layout_reports_faulty: no line matches '$pattern' in $from"
            exit 1
        }
    }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}

rewrite $layout_dir/final_summary.rpt $out_dir/final_summary.rpt {
    {^(router violations\s+)\d+} {\13}
    {^(signal nets without wires\s+)\d+} {\11}
}
rewrite $layout_dir/final_timing.rpt $out_dir/final_timing.rpt {
    {^(clk\s+func\s+setup/ss\s+)\S+} {\1-12.5}
}
