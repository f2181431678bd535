# =============================================================================
# ir_estimate.tcl   Static supply drop of a finished layout
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# Sheet resistance per layer and resistance per cut, in ohms. The technology
# LEF carries none, so the kit's extraction values are set here.
set layer_ohms {
    M1 1.268   V1 17.2
    M2 0.832   V2 17.2
    M3 0.654   V3 17.2
    M4 0.487   V4 11.8
    M5 0.463   V5 11.8
    M6 0.380   V6  8.2
    M7 0.401   V7  8.2
    M8 0.401   V8  6.3
    M9 0.401   V9  6.3
}

proc fail {message} {
    puts "ir_estimate: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

if {[catch {

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

# Settings come from the environment:
#   PLATFORM_DIR    ASAP7 platform folder
#   IR_DEF          finished DEF with its supply wiring
#   IR_LIMIT_MV     largest allowed drop on each net, in mV
#   IR_POWER_FILE   power per instance (instance, cell, ..., total_w), optional
#   IR_POWER_MATCH  name (default) or cell, see below
#   IR_MACRO_MW     master and mW pairs added to every such macro, optional
#   IR_SDC          constraints for the estimate without a power table
#   IR_ACTIVITY     toggle rate of that estimate (default 0.1)
#   IR_TILE         tile edge of the drop map in um (default 20)
#   IR_WORK         folder for the voltage files (default the current one)

foreach name {PLATFORM_DIR IR_DEF IR_LIMIT_MV} {
    if {[env_or $name ""] eq ""} {
        fail "$name is not set"
    }
}
set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(IR_DEF)
set limit_mv     $::env(IR_LIMIT_MV)
set power_file   [env_or IR_POWER_FILE ""]
set macro_mw     [env_or IR_MACRO_MW ""]
set tile         [env_or IR_TILE 20]
set work_dir     [file normalize [env_or IR_WORK .]]

if {![string is double -strict $limit_mv] || $limit_mv <= 0} {
    fail "IR_LIMIT_MV must be a positive number, not '$limit_mv'"
}
if {![string is double -strict $tile] || $tile <= 0} {
    fail "IR_TILE must be a positive number, not '$tile'"
}
if {[env_or IR_POWER_MATCH name] ni {name cell}} {
    fail "IR_POWER_MATCH must be name or cell"
}
if {[llength $macro_mw] % 2 != 0} {
    fail "IR_MACRO_MW must hold master and mW pairs"
}
set sdc_file [env_or IR_SDC ""]
if {$power_file eq "" && $sdc_file eq ""} {
    fail "IR_SDC is needed when IR_POWER_FILE is not given"
}
foreach file [list $def_file {*}$power_file {*}$sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $work_dir

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}
if {$power_file eq ""} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*] {
        read_liberty $file
    }
    foreach macro $macros {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

dict for {layer ohms} $layer_ohms {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} {
        fail "layer $layer is missing from the technology"
    }
    $object setResistance $ohms
}

# -----------------------------------------------------------------------------
# Power per instance
# -----------------------------------------------------------------------------

set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set watts {}
if {$power_file ne ""} {
    set channel [open $power_file r]
    gets $channel header
    set columns [split $header "\t"]
    set cell_column  [lsearch -exact $columns cell]
    set total_column [lsearch -exact $columns total_w]
    if {[lindex $columns 0] ne "instance" || $cell_column < 0 || $total_column < 0} {
        fail "$power_file has no instance, cell and total_w columns"
    }
    set table {}
    set cell_sum {}
    set cell_count {}
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [split $line "\t"]
        set name  [lindex $fields 0]
        set cell  [lindex $fields $cell_column]
        set power [lindex $fields $total_column]
        if {$name eq "" || $cell eq "" || ![string is double -strict $power]} {
            fail "$power_file line $line_number cannot be read: $line"
        }
        dict set table $name [list $cell $power]
        dict incr cell_count $cell
        if {[dict exists $cell_sum $cell]} {
            dict set cell_sum $cell [expr {[dict get $cell_sum $cell] + $power}]
        } else {
            dict set cell_sum $cell $power
        }
    }
    close $channel

    # An instance that the table names with the same cell takes its own power.
    # With IR_POWER_MATCH=cell, any other one takes the mean of its cell, or
    # the mean power per area where the table lacks its cell, so that the
    # table of an earlier run of the design can serve.
    set by_cell [expr {[env_or IR_POWER_MATCH name] eq "cell"}]
    set matched 0
    set averaged 0
    set missing {}
    set core_watts 0.0
    set core_area 0.0
    dict for {name inst} $instances {
        set master [$inst getMaster]
        set cell [$master getName]
        if {[dict exists $table $name] && [lindex [dict get $table $name] 0] eq $cell} {
            set power [lindex [dict get $table $name] 1]
            incr matched
        } elseif {$by_cell && [dict exists $cell_sum $cell]} {
            set power [expr {[dict get $cell_sum $cell] / [dict get $cell_count $cell]}]
            incr averaged
        } else {
            lappend missing $name
            continue
        }
        if {$power > 0} {
            dict set watts $name $power
            if {![$master isBlock]} {
                set core_watts [expr {$core_watts + $power}]
                set core_area [expr {$core_area + [$master getWidth] * [$master getHeight] * 1e-6}]
            }
        }
    }
    if {[llength $missing] > 0 && !$by_cell} {
        fail "[llength $missing] instances have no power in $power_file, such as [lindex $missing 0]"
    }
    foreach name $missing {
        set master [[dict get $instances $name] getMaster]
        if {[$master isBlock] || $core_area == 0} {
            fail "no power for $name in $power_file"
        }
        set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
        dict set watts $name [expr {$area * $core_watts / $core_area}]
    }
    if {[llength $missing] > 0} {
        puts [format "ir_estimate: %d instances of cells that the table lacks take %.2f uW/um2" \
            [llength $missing] [expr {$core_watts / $core_area * 1e6}]]
    }
    puts "ir_estimate: $matched instances matched by name, $averaged by cell"
} else {
    # Without a table, the Liberty power at a flat toggle rate is used
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_power_activity -global -activity [env_or IR_ACTIVITY 0.1]
    foreach cell [get_cells *] {
        set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
        if {$power > 0} {
            dict set watts [string map {\\ {}} [get_full_name $cell]] $power
        }
    }
}

# Macro power that the Liberty views leave out
foreach {master milliwatts} $macro_mw {
    set count 0
    dict for {name inst} $instances {
        if {[[$inst getMaster] getName] eq $master} {
            set power [expr {$milliwatts * 1e-3}]
            if {[dict exists $watts $name]} {
                set power [expr {$power + [dict get $watts $name]}]
            }
            dict set watts $name $power
            incr count
        }
    }
    if {$count == 0} {
        fail "no instance of $master for IR_MACRO_MW"
    }
}

if {[dict size $watts] == 0} {
    fail "no instance draws power"
}
set total_watts 0.0
dict for {name power} $watts {
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $power
    set total_watts [expr {$total_watts + $power}]
}
puts [format "ir_estimate: %d instances draw %.1f mW" [dict size $watts] [expr {$total_watts * 1e3}]]

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# The solver feeds a net at all of its pin shapes, so every one of them
# must lie on the supply pin layer
set nets [list $power_net $ground_net]
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "net $net_name is missing"
    }
    set feeds 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            set low {}
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                    incr feeds
                } else {
                    lappend low $box
                }
            }
            if {[llength $low] > 0} {
                fail "$net_name has pin shapes below $supply_pin_layer"
            }
        }
    }
    if {$feeds == 0} {
        fail "$net_name has no pin on $supply_pin_layer"
    }
    puts "ir_estimate: $net_name fed at $feeds $supply_pin_layer pin shapes"
}

set_pdnsim_net_voltage -net $power_net  -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0

# -----------------------------------------------------------------------------
# Solve and map
# -----------------------------------------------------------------------------

set worst_failing 0
set results {}
foreach net_name $nets {
    set voltage_file $work_dir/$net_name.voltage.csv
    file delete -force $voltage_file
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $voltage_file
    if {![file exists $voltage_file]} {
        fail "no voltages written for $net_name"
    }

    set channel [open $voltage_file r]
    gets $channel header
    if {[string trim $header] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "unexpected header in $voltage_file: $header"
    }
    set map {}
    set worst_mv -1.0
    set worst_at ""
    set count 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "cannot read line of $voltage_file: $line"
        }
        lassign $fields inst terminal layer x y volts
        if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
            fail "cannot read line of $voltage_file: $line"
        }
        if {$net_name eq $power_net} {
            set drop_mv [expr {($supply_voltage - $volts) * 1e3}]
        } else {
            set drop_mv [expr {$volts * 1e3}]
        }
        set key [list [expr {int(floor($x / $tile))}] [expr {int(floor($y / $tile))}]]
        if {![dict exists $map $key] || [dict get $map $key] < $drop_mv} {
            dict set map $key $drop_mv
        }
        if {$drop_mv > $worst_mv} {
            set worst_mv $drop_mv
            set worst_at [format "%s (%.1f, %.1f)" $inst $x $y]
        }
        incr count
    }
    close $channel
    if {$count == 0} {
        fail "$voltage_file holds no pin"
    }

    # Worst drop per tile, rows from north to south
    set die     [$block getDieArea]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set columns [expr {int(ceil([$die xMax] / $microns / $tile))}]
    set rows    [expr {int(ceil([$die yMax] / $microns / $tile))}]
    puts ""
    puts "Worst $net_name drop per $tile um tile (mV), north at the top"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set text [format "%5d" [expr {int($row * $tile)}]]
        for {set column 0} {$column < $columns} {incr column} {
            if {[dict exists $map [list $column $row]]} {
                append text [format "%5.0f" [dict get $map [list $column $row]]]
            } else {
                append text [format "%5s" .]
            }
        }
        puts $text
    }

    set percent [expr {$worst_mv / ($supply_voltage * 10.0)}]
    lappend results [format "%-4s %8.1f mV %6.2f %%  at %s" $net_name $worst_mv $percent $worst_at]
    if {$worst_mv > $limit_mv} {
        set worst_failing 1
    }
}

puts ""
foreach line $results {
    puts "ir_estimate: $line"
}
if {$worst_failing} {
    fail "drop above the limit of $limit_mv mV"
}
puts "ir_estimate: every net within $limit_mv mV"

} message]} {
    puts "ir_estimate: $message"
    exit 1
}
exit 0
