# =============================================================================
# port_timing.tcl   Port timing of the block instance in a top
# =============================================================================

source [file join [file dirname [info script]] .. flow views.tcl]
source [file join [file dirname [info script]] .. flow port_limits.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(VIEW_CORNER)
set kind         $::env(VIEW_KIND)
set output_file  $::env(PORT_TIMING)
set_thread_count $::env(NUM_CORES)

set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
    error "port_timing: VIEW_CORNER is $corner, not one of [dict keys $corner_tags]"
}
if {$kind ni {model layout}} {
    error "port_timing: VIEW_KIND is $kind, not model or layout"
}
set tag [dict get $corner_tags $corner]

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

if {$kind eq "model"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design view_top
} else {
    foreach file [corner_liberty_files $platform_dir $tag] {
        read_liberty $file
    }
    read_verilog $::env(VIEW_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design view_top
    read_spef -path u_fme $::env(VIEW_SPEF)

    # The top's own wires, each a stub from a port to the block pin of its
    # name. Without them nothing joins the port node of the block's SPEF to
    # the top's driver, and the block's port nets lose their resistance.
    set stub_file [file rootname $output_file]_top.spef
    set channel [open $stub_file w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"view_top\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set side [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
        puts $channel "*D_NET $name 0.000001\n*CONN\n*P $name $side\n*I u_fme:$name $side"
        puts $channel "*CAP\n1 $name 0.000001\n*RES\n1 $name u_fme:$name 0.001\n*END\n"
    }
    close $channel
    read_spef $stub_file
}

# -----------------------------------------------------------------------------
# Top clocks and derates
# -----------------------------------------------------------------------------

# The top has no clock tree of its own, so each clock starts at its port and
# every arc reads from the clock edge at the block's pin
set periods {clk 714 hclk 2500}
set setup_uncertainty {clk 21 hclk 75}
set hold_uncertainty 8

dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}
set_propagated_clock [all_clocks]

# The derates of the views' constraints. The model's check arcs already hold
# them and its delay arcs take them here, as at any top.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# Functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# -----------------------------------------------------------------------------
# Port groups and budgets
# -----------------------------------------------------------------------------

# Group, clock, direction, budget (ps) and ports. A port joins the first
# group that names it, so scan_in[0] and scan_out[0] go with hclk.
set port_groups {
    fill_in        clk   input   285   {ref_valid ref_data[*] org_valid org_data[*]}
    fill_out       clk   output  285   {ref_ready org_ready}
    queue_in       clk   input   357   {desc_valid desc_data[*] res_ready}
    queue_out      clk   output  357   {desc_ready res_valid res_data[*]}
    ahb_in         hclk  input   1125  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                                        ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}
    ahb_out        hclk  output  1125  {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
    scan_hclk_in   hclk  input   1125  {scan_in[0]}
    scan_hclk_out  hclk  output  1125  {scan_out[0]}
    scan_in        clk   input   357   {scan_in[*]}
    scan_out       clk   output  357   {scan_out[*]}
    reset          clk   input   0     {rst_n}
}

# Loads as in the views' constraints, which give the inputs no driver
set_load 4 [all_outputs]

set group_of [dict create]
set clock_of [dict create]
foreach {group clock direction budget patterns} $port_groups {
    set members {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {![dict exists $group_of $name]} {
            dict set group_of $name $group
            dict set clock_of $name $clock
            lappend members $port
        }
    }
    if {[llength $members] == 0} {
        error "port_timing: group $group matches no port"
    }
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max $budget $members
        set_input_delay -clock $clock -min 0 $members
    } else {
        set_output_delay -clock $clock -max $budget $members
        set_output_delay -clock $clock -min 0 $members
    }
}

# rst_n may change at any time, as in the views' constraints
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Arcs at each port
# -----------------------------------------------------------------------------

# A time property, or - where no path gives one
proc time_property {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return -
    }
    return $value
}

# Inputs: the setup and hold requirement at the pin, from the capture edge.
# Outputs: the latest and earliest arrival, from the launch edge.
set rows {}
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    lassign $port name port
    set direction [get_property $port direction]
    if {![dict exists $group_of $name]} {
        lappend rows [list - $name $direction - - -]
        continue
    }
    set group [dict get $group_of $name]
    set clock [dict get $clock_of $name]
    if {$direction eq "input"} {
        set late  [time_property $port required_max]
        set early [time_property $port required_min]
        set setup [expr {$late eq "-" ? "-" : [dict get $periods $clock] - [dict get $setup_uncertainty $clock] - $late}]
        set hold  [expr {$early eq "-" ? "-" : $early - $hold_uncertainty}]
        lappend rows [list $group $name $direction $clock $setup $hold]
    } else {
        lappend rows [list $group $name $direction $clock [time_property $port arrival_max] [time_property $port arrival_min]]
    }
}

# Mean early clock arrival at the block's flops, the point from which the
# specification counts the port budgets
set latencies {}
if {$kind eq "layout"} {
    foreach clock [dict keys $periods] {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {![string match *DFF* $cell] && ![string match SDF* $cell]} {
                continue
            }
            set arrival [time_property $pin arrival_min_rise]
            if {$arrival ne "-"} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$count == 0} {
            error "port_timing: no flop clocked by $clock"
        }
        lappend latencies [format "# latency %s %.2f %d" $clock [expr {$sum / $count}] $count]
    }
}

# -----------------------------------------------------------------------------
# Slew and load limits at each port
# -----------------------------------------------------------------------------

# The model's max_transition at each input and max_capacitance at each
# output, against the layout's largest slew and load at which no pin of the
# port's net goes over its limit. The layout's outputs are judged at the port
# by the model's max_transition and at the driver by the kit's, with the
# inputs at the model's max_transition. The search stops within 0.01 ps or
# fF, and a figure that passed at 1000 is given as none.
set model_limits [model_port_limits $::env(VIEW_LIB)]
set limit_ceiling    1000.0
set limit_resolution 0.01

set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $model_limits $name]} {
        error "port_timing: port $name is not in $::env(VIEW_LIB)"
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

set limit_rows {}
if {$kind eq "model"} {
    foreach name [concat $inputs $outputs] {
        set quantity [expr {$name in $inputs ? "transition" : "capacitance"}]
        lappend limit_rows [list $name [get_property [get_ports $name] direction] [dict get $model_limits $name $quantity]]
    }
} else {
    set input_figures [largest_passing set_input_transition $inputs \
        [port_net_pins [get_ports $inputs] u_fme/] $limit_ceiling $limit_resolution]
    foreach name $inputs {
        set transition [dict get $model_limits $name transition]
        set_input_transition [expr {$transition eq "-" ? 0.0 : $transition}] [get_ports $name]
    }
    foreach name $outputs {
        set transition [dict get $model_limits $name transition]
        if {$transition ne "-"} {
            set_max_transition $transition [get_ports $name]
        }
    }
    set output_figures [largest_passing set_load $outputs \
        [port_net_pins [get_ports $outputs] u_fme/] $limit_ceiling $limit_resolution]

    set figures [dict merge $input_figures $output_figures]
    foreach name [concat $inputs $outputs] {
        set value [lindex [dict get $figures $name] 0]
        if {$value >= $limit_ceiling} {
            set figure -
        } else {
            set figure [format %.3f [expr {floor($value * 1000.0) / 1000.0}]]
        }
        lappend limit_rows [list $name [get_property [get_ports $name] direction] $figure]
    }
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

file mkdir [file dirname $output_file]
set channel [open $output_file.part w]
puts $channel "# port_timing $kind $corner"
puts $channel "# hold_uncertainty $hold_uncertainty"
foreach line $latencies {
    puts $channel $line
}
foreach row $rows {
    lassign $row group name direction clock first second
    foreach value {first second} {
        if {[set $value] ne "-"} {
            set $value [format %.2f [set $value]]
        }
    }
    puts $channel [join [list $group $name $direction $clock $first $second] \t]
}
foreach row [lsort -dictionary -index 0 $limit_rows] {
    puts $channel [join [list limit {*}$row] \t]
}
close $channel
file rename -force $output_file.part $output_file
puts "port_timing: [llength $rows] ports of the $kind at $corner written to $output_file"
