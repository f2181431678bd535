# =============================================================================
# eco_take_enable_widened.tcl   Take enable reaching a queue register
# =============================================================================
#
# Run in the router with ECO_START_DB, APPROVED_CELLS and ECO_NETLIST_SCRIPT
# set. The barrier netlist change must stop on the widened take enable.

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

set approved {}
set channel [open $::env(APPROVED_CELLS) r]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        dict set approved [string trim $line] 1
    }
}
close $channel

# The OR2 on out_valid's QN also drives the D pin of out_data[54]
set out_valid [$block findInst {u_desc_queue.out_valid$_DFFE_PP_}]
set take ""
foreach iterm [[[$out_valid findITerm QN] getNet] getITerms] {
    if {[string match OR2x* [[[$iterm getInst] getMaster] getName]]} {
        set take [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$take eq ""} {
    puts "eco_take_enable_widened: no take gate on out_valid"
    exit 1
}
set head_pin [[$block findInst {u_desc_queue.out_data[54]$_DFFE_PP_}] findITerm D]
$head_pin disconnect
$head_pin connect $take

if {[catch {source $::env(ECO_NETLIST_SCRIPT)} message]} {
    puts "eco_take_enable_widened: stopped: $message"
} else {
    puts "eco_take_enable_widened: the change went through"
}
