# =============================================================================
# top_wire_short.tcl   Routed top with one wire stopping short of its pin
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_BLOCK_LEF)
read_def $::env(LAYOUT_DEF)

# org_data[3] runs straight on M6 from the west edge. Its new wire ends 1 um
# short of the block.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet {org_data[3]}]
set bpin  [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set y     [expr {([$box yMin] + [$box yMax]) / 2}]
set start [expr {([$box xMin] + [$box xMax]) / 2}]
set end   [expr {[[[$block findInst u_fme] getBBox] xMin] - $dbu}]

odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
$encoder addPoint $start $y
$encoder addPoint $end $y
$encoder end
puts "wire of org_data\[3\] now ends at x [expr {$end / double($dbu)}] um"

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
