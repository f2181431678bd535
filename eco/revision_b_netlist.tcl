# =============================================================================
# revision_b_netlist.tcl   Result barrier and CONFIG revision on spares
# =============================================================================

# Spares used, as {spare kind group role anchor distance}, and nets whose
# pins changed, which revision_b.tcl routes
set used_spares  {}
set touched_nets {}

# Manhattan distance (um) from a spare's centre to the cell that it joins
set spare_reach 20.0

source [file join [file dirname [info script]] spare_groups.tcl]

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc plain_name {name} {
    string map {\\ ""} $name
}

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "revision B: no register $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "revision B: [plain_name [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "revision B: net [$net getName] has no driving cell"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Micrometres between two points in database units
proc gap {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

# The net is the register's QN, or its inversion by one inverter
proc reads_qn {net inst} {
    set qn [pin_net $inst QN]
    if {$net eq $qn} {
        return 1
    }
    set driver [driver_of $net]
    expr {[string match INVx* [master_of $driver]] && [pin_net $driver A] eq $qn}
}

# Enable pair and data net of a register's hold mux, found by elimination.
# In an AND-OR cell the group that reads the register holds the low-active
# enable and the group that reads the data the high-active one. In an
# OR-AND-invert cell it is the other way round.
set mux_groups {
    AO22x*  {{A1 A2} {B1 B2}}              and_or
    AO32x*  {{A1 A2 A3} {B1 B2}}           and_or
    OAI22x* {{A1 A2} {B1 B2}}              or_and
}

proc mux_enable {inst data} {
    set name [plain_name [$inst getName]]
    set mux [driver_of [pin_net $inst D]]
    set form ""
    foreach {pattern groups kind} $::mux_groups {
        if {[string match $pattern [master_of $mux]]} {
            set form $kind
            break
        }
    }
    if {$form eq ""} {
        error "revision B: the hold mux of $name is a [master_of $mux]"
    }
    foreach group $groups {
        set own {}
        set fed {}
        set rest {}
        foreach pin $group {
            set net [pin_net $mux $pin]
            if {[reads_qn $net $inst]} {
                lappend own $net
            } elseif {[dict exists $data $net]} {
                lappend fed $net
            } else {
                lappend rest $net
            }
        }
        set rest [lsort -unique $rest]
        if {[llength $own] > 0 && [llength $fed] == 0 && [llength $rest] == 1} {
            set own_enable [lindex $rest 0]
        } elseif {[llength $fed] == 1 && [llength $own] == 0 && [llength $rest] == 1} {
            set fed_enable [lindex $rest 0]
            set data_net [lindex $fed 0]
        }
    }
    if {![info exists own_enable] || ![info exists fed_enable]} {
        error "revision B: the hold mux of $name ([master_of $mux]) does not read the register and its data in two groups"
    }
    if {$form eq "and_or"} {
        return [list $fed_enable $own_enable $data_net]
    }
    return [list $own_enable $fed_enable $data_net]
}

# Nets that carry a register's value, its QN and the outputs of inverters on
# it, as a dict for mux_enable
proc value_nets {inst} {
    set qn [pin_net $inst QN]
    set nets [dict create $qn 1]
    foreach iterm [$qn getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match INVx* [master_of $cell]]} {
            dict set nets [pin_net $cell Y] 1
        }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# Spare inventory
# -----------------------------------------------------------------------------

# Kinds by name, longest first, so that nand2 is not read as a group's and2
set spare_kinds [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} \
    [dict keys $spare_masters]]

# A spare is free while every signal input still sits on its group's ties
set free_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $name -> group rest]} {
        continue
    }
    set kind ""
    foreach candidate $spare_kinds {
        if {[regexp "^${candidate}\\d*\$" $rest]} {
            set kind $candidate
            break
        }
    }
    if {$kind eq "" || $kind in {tiehi tielo}} {
        continue
    }
    if {[master_of $inst] ne [lindex [dict get $spare_masters $kind] 0]} {
        error "revision B: $name is a [master_of $inst], not a $kind"
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie*_out [$net getName]]} {
            set free 0
        }
    }
    if {$free} {
        dict set free_spares $name [list $inst $kind $group [center $inst]]
    }
}
puts "revision B: [dict size $free_spares] free spares"

# Nearest free spare of a kind to the anchor cell, as {name distance}, clk
# flops only among the flops
proc nearest_spare {kind anchor} {
    set point [center $anchor]
    set best ""
    set best_gap inf
    dict for {name entry} $::free_spares {
        lassign $entry inst spare_kind group spot
        if {$spare_kind ne $kind} {
            continue
        }
        if {$kind eq "flop" && ![regexp {^clknet_leaf_\d+_clock_tap_\d+_clk$} [[pin_net $inst CLK] getName]]} {
            continue
        }
        set distance [gap $spot $point]
        if {$distance < $best_gap} {
            set best_gap $distance
            set best $name
        }
    }
    list $best $best_gap
}

proc has_spare {kind anchor} {
    expr {[lindex [nearest_spare $kind $anchor] 1] <= $::spare_reach}
}

proc take_spare {kind anchor role} {
    lassign [nearest_spare $kind $anchor] best best_gap
    if {$best eq "" || $best_gap > $::spare_reach} {
        error "revision B: no free $kind spare within $::spare_reach um of [plain_name [$anchor getName]] for $role"
    }
    lassign [dict get $::free_spares $best] inst kind group
    dict unset ::free_spares $best
    lappend ::used_spares [list $best $kind $group $role [plain_name [$anchor getName]] $best_gap]
    return $inst
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Spares are dont_touch, which bars any change of their pins, so the flag is
# lifted for the edit and set again
proc attach {iterm net} {
    set inst [$iterm getInst]
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $locked
}

# A spare gate beside the anchor, its inputs moved from the ties to the
# nets given and its output on a new net named after its role
proc spare_gate {kind anchor role args} {
    set inst [take_spare $kind $anchor $role]
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "revision B: a $kind spare has no pin $pin"
        }
        attach $iterm $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match spare_*_tie*_out [[$iterm getNet] getName]]} {
            error "revision B: [$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
        }
    }
    set output [odb::dbNet_create $::block revb_$role]
    if {$output eq "NULL"} {
        error "revision B: cannot create the net revb_$role"
    }
    attach [$inst findITerm Y] $output
    return $output
}

# A spare flop for a register. It keeps its clock leaf, scan enable and
# chain links, and its QN net, which carries the complement.
proc spare_flop {register anchor} {
    take_spare flop $anchor $register
}

proc flop_qn {flop} {
    pin_net $flop QN
}

# The register's next state, a hold mux of two spares:
# D = oai21(en, QN, nand2(en, d)), or ao21(en, d, nor2(en, QN)) where no
# nand2 and oai21 stand within reach
proc hold_mux {flop anchor role enable data} {
    set qn [flop_qn $flop]
    if {[has_spare nand2 $anchor] && [has_spare oai21 $anchor]} {
        set pass [spare_gate nand2 $anchor ${role}_pass A $enable B $data]
        set next [spare_gate oai21 $anchor ${role}_next A1 $enable A2 $qn B $pass]
    } else {
        set keep [spare_gate nor2 $anchor ${role}_keep A $enable B $qn]
        set next [spare_gate ao21 $anchor ${role}_next A1 $enable A2 $data B $keep]
    }
    attach [$flop findITerm D] $next
}

# The same for data that is at hand inverted only, with the low-active
# enable: nand2(en, d) = or2(~en, ~d)
proc hold_mux_inverted {flop anchor role enable enable_n data_n} {
    set pass [spare_gate or2 $anchor ${role}_pass A $enable_n B $data_n]
    set next [spare_gate oai21 $anchor ${role}_next A1 $enable A2 [flop_qn $flop] B $pass]
    attach [$flop findITerm D] $next
}

# =============================================================================
# Registers and nets that the change reads
# =============================================================================

set ctu_end_flop  [register {u_seq.u_context.desc_ctu_end$_DFFE_PP_}]
set head_54_flop  [register {u_desc_queue.out_data[54]$_DFFE_PP_}]
set head_55_flop  [register {u_desc_queue.out_data[55]$_DFFE_PP_}]
set head_56_flop  [register {u_desc_queue.out_data[56]$_DFFE_PP_}]
set valid_flop    [register {u_seq.u_context.desc_valid$_DFFE_PP_}]
set desc_tag_flop [register {u_seq.u_context.desc_tag[0]$_DFFE_PP_}]
set tag_flops     [list [register {u_seq.u_context.tag[0]$_DFFE_PP_}] [register {u_seq.u_context.tag[8]$_DFFE_PP_}]]
set job_flop      [register {u_seq.u_horizontal.job[7]$_DFFE_PP_}]
set task_flop     [register {u_cost.u_minimum.task_tag[0]$_DFFE_PP_}]
set result_flop   [register {u_cost.u_minimum.result_tag[0]$_DFFE_PP_}]
set store_flops   {}
for {set entry 0} {$entry < 4} {incr entry} {
    lappend store_flops [register "u_cost.job_store\[$entry\]\[7\]\$_DFFE_PP_"]
}

# Descriptor take and the head's ctu_end bit. The take enable is read where
# the tag's bit 0 reads it, one inverter from its source: the copy on the
# ctu_end mux comes two inverters later, and the waiting mark built on it
# missed setup by 27 ps at SS.
lassign [mux_enable $ctu_end_flop [value_nets $head_54_flop]] - - head_54
lassign [mux_enable $desc_tag_flop [value_nets $head_56_flop]] take take_n
if {$head_54 eq [pin_net $head_54_flop QN]} {
    error "revision B: the ctu_end mux reads the head's bit 54 inverted"
}
set head_55_n [pin_net $head_55_flop QN]

# Engine reset, low-active: desc_valid's next state is (take | kept) & ~rst
set valid_gate [driver_of [pin_net $valid_flop D]]
if {![string match OA21x* [master_of $valid_gate]]} {
    error "revision B: desc_valid's D comes from a [master_of $valid_gate], not an OA21"
}
set rst_n [pin_net $valid_gate B]

# Context loads and their data, the descriptor tag's bit 0
set admit   {}
set admit_n {}
foreach flop $tag_flops {
    lassign [mux_enable $flop [value_nets $desc_tag_flop]] enable enable_n
    lappend admit $enable
    lappend admit_n $enable_n
}

# Stage job load, and its context select, from job.tag[0] and the select
# of the two contexts' tag[0] in front of it
set job_mux [driver_of [pin_net $job_flop D]]
set job_data ""
foreach pin {B1 B2} {
    set net [pin_net $job_mux $pin]
    if {[string match AO32x* [master_of [driver_of $net]]]} {
        set job_data $net
    }
}
if {$job_data eq ""} {
    error "revision B: job\[7\]'s mux does not read the context select"
}
lassign [mux_enable $job_flop [dict create $job_data 1]] job_take job_take_n
set select [driver_of $job_data]
if {![reads_qn [pin_net $select A2] [lindex $tag_flops 1]] || [pin_net $select A2] ne [pin_net $select A3]
        || ![reads_qn [pin_net $select B1] [lindex $tag_flops 0]]} {
    error "revision B: the context select in front of job\[7\] is not A1 & tag\[8\] | tag\[0\] & B2"
}
set context_one  [pin_net $select A1]
set context_zero [pin_net $select B2]

# Job store writes, one enable pair an entry, with job.tag[0] as data
set store_write   {}
set store_write_n {}
foreach flop $store_flops {
    lassign [mux_enable $flop [value_nets $job_flop]] enable enable_n
    lappend store_write $enable
    lappend store_write_n $enable_n
}

# Task load of the running minimum, and the store's read select, whose
# inverted entry selects pair with each entry's QN in an OA tree
set task_mux [driver_of [pin_net $task_flop D]]
set read_tree ""
foreach pin {A1 A2 B1 B2} {
    set net [pin_net $task_mux $pin]
    if {[string match OA222x* [master_of [driver_of $net]]]} {
        set read_tree $net
    }
}
if {$read_tree eq ""} {
    error "revision B: task_tag\[0\]'s mux does not read an OA222 select"
}
lassign [mux_enable $task_flop [dict create $read_tree 1]] task_take task_take_n

set entry_off {}
set pending [list [driver_of $read_tree]]
while {[llength $pending] > 0} {
    set pending [lassign $pending gate]
    foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
        if {[$gate findITerm [lindex $pair 0]] eq "NULL"} {
            continue
        }
        lassign [lmap pin $pair {pin_net $gate $pin}] first second
        if {$first eq $second && [string match OA*x* [master_of [driver_of $first]]]} {
            lappend pending [driver_of $first]
            continue
        }
        foreach flop $store_flops entry {0 1 2 3} {
            foreach {own other} [list $first $second $second $first] {
                if {$own eq [pin_net $flop QN]} {
                    dict set entry_off $entry $other
                }
            }
        }
    }
}
if {[dict size $entry_off] != 4} {
    error "revision B: the store's read select pairs [dict size $entry_off] entries with a select, not 4"
}

# Result load
lassign [mux_enable $result_flop [value_nets $task_flop]] \
    result_take result_take_n

# =============================================================================
# Descriptor register and the waiting mark
# =============================================================================

set desc_flop    [spare_flop {u_seq.u_context.desc_barrier$_DFFE_PP_} $ctu_end_flop]
set waiting_flop [spare_flop {u_seq.u_context.barrier_waiting$_DFFE_PP_} $ctu_end_flop]

# Head bit 55 or the waiting mark
set marked [spare_gate nand2 $ctu_end_flop barrier_marked A $head_55_n B [flop_qn $waiting_flop]]
hold_mux $desc_flop $ctu_end_flop desc_barrier $take $marked

# The mark waits while the head taken is a ctu_end descriptor:
# ~rst & (take ? bit 54 & marked : waiting)
set ctu_end_marked_n [spare_gate nand2 $ctu_end_flop ctu_end_marked_n A $head_54 B $marked]
set waiting_pass [spare_gate or2 $ctu_end_flop waiting_pass A $take_n B $ctu_end_marked_n]
set waiting_kept [spare_gate oai21 $ctu_end_flop waiting_kept A1 $take A2 [flop_qn $waiting_flop] B $waiting_pass]
attach [$waiting_flop findITerm D] [spare_gate and2 $ctu_end_flop waiting_next A $rst_n B $waiting_kept]

# =============================================================================
# Contexts and the stage job
# =============================================================================

set desc_barrier [spare_gate inv $ctu_end_flop desc_barrier A [flop_qn $desc_flop]]
set context_flops {}
foreach flop $tag_flops index {0 1} enable $admit {
    set context [spare_flop "u_seq.u_context.barrier\[$index\]\$_DFFE_PP_" $flop]
    hold_mux $context $flop context_barrier_$index $enable $desc_barrier
    lappend context_flops $context
}

# ~barrier[next_ctx], then the job register takes its inversion
set job_barrier_flop [spare_flop {u_seq.u_horizontal.job[58]$_DFFE_PP_} $job_flop]
set selected_n [spare_gate ao22 $job_flop job_barrier_select_n \
    A1 $context_one A2 [flop_qn [lindex $context_flops 1]] \
    B1 $context_zero B2 [flop_qn [lindex $context_flops 0]]]
hold_mux_inverted $job_barrier_flop $job_flop job_barrier $job_take $job_take_n $selected_n

# =============================================================================
# Job store and its read select
# =============================================================================

set job_barrier [spare_gate inv $job_flop job_barrier A [flop_qn $job_barrier_flop]]
set entry_flops {}
foreach flop $store_flops entry {0 1 2 3} enable $store_write {
    set stored [spare_flop "u_cost.job_store\[$entry\]\[59\]\$_DFFE_PP_" $flop]
    hold_mux $stored $flop store_barrier_$entry $enable $job_barrier
    lappend entry_flops $stored
}

# in_barrier = ~((QN0 | ~sel0) & (QN1 | ~sel1)) | ~((QN2 | ~sel2) & (QN3 | ~sel3))
set read_gate [driver_of $read_tree]
set halves {}
foreach {low high} {0 1 2 3} {
    set low_off [spare_gate or2 $read_gate store_read_off_$low \
        A [flop_qn [lindex $entry_flops $low]] B [dict get $entry_off $low]]
    lappend halves [spare_gate oai21 $read_gate store_read_$low$high \
        A1 [flop_qn [lindex $entry_flops $high]] A2 [dict get $entry_off $high] B $low_off]
}
set read_barrier [spare_gate or2 $read_gate store_read_barrier A [lindex $halves 0] B [lindex $halves 1]]

# =============================================================================
# Running minimum and the result queue
# =============================================================================

set task_barrier_flop [spare_flop {u_cost.u_minimum.task_barrier$_DFFE_PP_} $task_flop]
hold_mux $task_barrier_flop $task_flop task_barrier $task_take $read_barrier

set result_barrier_flop [spare_flop {u_cost.u_minimum.result_barrier$_DFFE_PP_} $result_flop]
hold_mux_inverted $result_barrier_flop $result_flop result_barrier $result_take $result_take_n \
    [flop_qn $task_barrier_flop]

# Write data bit 47 leaves its tie for result_barrier, through as many hold
# cells as bit 48 has, since both see the same hold check at the macro
set store_macro [$block findInst {u_result_queue.u_store.u_macro}]
if {$store_macro eq "NULL"} {
    error "revision B: no result queue macro"
}
set data_pin [$store_macro findITerm {wdata_in[47]}]
if {$data_pin eq "NULL" || ![string match TIELOx* [master_of [driver_of [$data_pin getNet]]]]} {
    error "revision B: the result queue's wdata_in\[47\] is not tied low"
}
set hold_count 0
set net [pin_net $store_macro {wdata_in[48]}]
while {[master_of [driver_of $net]] eq "BUFx2_ASAP7_75t_SRAM"} {
    incr hold_count
    set net [pin_net [driver_of $net] A]
}
if {![reads_qn $net $result_flop]} {
    error "revision B: wdata_in\[48\] does not come from result_tag\[0\] through hold cells"
}

set result_barrier [spare_gate inv $result_flop result_barrier A [flop_qn $result_barrier_flop]]
for {set stage 1} {$stage <= $hold_count} {incr stage} {
    set result_barrier [spare_gate hold $store_macro result_barrier_hold_$stage A $result_barrier]
}
attach $data_pin $result_barrier

# =============================================================================
# CONFIG revision on hclk
# =============================================================================

# The LANES term of ahb_hrdata[2], which is the read of CONFIG, also sets
# bit 4. That register's D went behind release 1.2's STATUS term.
set lanes_flop  [register {u_ctrl.u_ahb.ahb_hrdata[2]$_DFF_P_}]
set config_flop [register {u_ctrl.u_ahb.ahb_hrdata[4]$_DFF_P_}]
set lanes_gate  [driver_of [pin_net $lanes_flop D]]
if {[string match AO31x* [master_of $lanes_gate]]} {
    set lanes_gate [driver_of [pin_net $lanes_gate B]]
}
if {![string match AO32x* [master_of $lanes_gate]] || [pin_net $lanes_gate A2] ne [pin_net $lanes_gate A3]
        || ![reads_qn [pin_net $lanes_gate B1] [register {u_ctrl.u_table.reply_rdata[2]$_DFFE_PP_}]]} {
    error "revision B: ahb_hrdata\[2\] does not take CONFIG as A1 & A2 of an AO32 beside the table's reply"
}
set config_gate [driver_of [pin_net $config_flop D]]
if {![string match NOR2x* [master_of $config_gate]]
        || [pin_net $config_gate A] ne [pin_net [register {u_ctrl.u_table.reply_rdata[4]$_DFFE_PP_}] QN]} {
    error "revision B: ahb_hrdata\[4\] does not take the table's reply alone"
}
attach [$config_flop findITerm D] [spare_gate ao21 $config_flop config_revision \
    A1 [pin_net $lanes_gate A1] A2 [pin_net $lanes_gate A2] B [pin_net $config_flop D]]

puts "revision B: [llength $used_spares] spares used, [llength [lsearch -all -index 1 $used_spares flop]] of them flops"
