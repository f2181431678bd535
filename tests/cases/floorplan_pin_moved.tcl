# =============================================================================
# floorplan_pin_moved.tcl   Placed layout with a fill pin moved north
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M5]

# ref_data[0] belongs on the west edge
set bterm [$block findBTerm {ref_data[0]}]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
