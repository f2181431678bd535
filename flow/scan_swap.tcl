# =============================================================================
# scan_swap.tcl   Flops replaced by their scan twins
# =============================================================================

set input_stage pdn
source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan enable and tie cell
# -----------------------------------------------------------------------------

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "scan_swap: no net on port $scan_enable_port"
}
set enable_net [$enable_term getNet]

set tie_master [$db findMaster $tie_low_master]
if {$tie_master eq "NULL"} {
    error "scan_swap: no tie cell $tie_low_master"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

set flops {}
set kept {}
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [string map {\\ "" / .} [$inst getName]]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[lindex [split $name .] 0] in $scan_excluded} {
        lappend kept "$name $master_name"
    } elseif {[regexp {^DFFHQNx\d+_} $master_name]} {
        lappend flops [list $name $inst]
    } elseif {![string match ICG* $master_name]} {
        lappend others "$name $master_name"
    }
}

# A flop without a scan twin would leave a hole in a chain
if {[llength $others] > 0} {
    foreach entry [lrange $others 0 19] {
        puts "scan_swap: no scan twin for $entry"
    }
    error "scan_swap: [llength $others] flops have no scan twin"
}

# SI is tied low until the chains are stitched by location after global
# placement. One tie cell serves a run of flops in name order, which keeps
# each tie net inside one module, and the ties are kept from repair, which
# would otherwise buffer these nets.
set swapped [dict create]
set tie_net "NULL"
set ties {}
set count 0
foreach entry [lsort -dictionary -index 0 $flops] {
    set inst [lindex $entry 1]
    set master_name [[$inst getMaster] getName]
    set twin_name [regsub {^DFFHQN} $master_name SDFH]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin $twin_name"
    }

    # The twin has two pins more, so the flop is built anew under its name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    dict incr swapped "$master_name -> $twin_name"

    if {$count % $scan_ties_per_cell == 0} {
        set index [expr {$count / $scan_ties_per_cell}]
        set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
        set tie_net [odb::dbNet_create $block scan_tie_net_$index]
        [$tie findITerm $tie_low_pin] connect $tie_net
        lappend ties $tie $tie_net
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $tie_net
    incr count
}
foreach {tie net} $ties {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

dict for {pair number} $swapped {
    puts [format "scan_swap: %6d  %s" $number $pair]
}
puts [format "scan_swap: %6d  flops swapped, SE on %s, SI tied low by %d cells" \
    $count $scan_enable_port [expr {($count + $scan_ties_per_cell - 1) / $scan_ties_per_cell}]]
foreach entry $kept {
    puts "scan_swap: kept $entry"
}

global_connect
write_stage scan_swap
