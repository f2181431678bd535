# =============================================================================
# picture.tcl   ECO layout picture with the new cells marked
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, so that the marks stand out
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# New cells by the names the ECO stage gives them: its gates, and the
# flops that take the names of synthesis
set block [ord::get_db_block]
set marked 0
# The viewer stays open after an error, so a missing cell ends the session
foreach name [split [string trim [read [open $::env(PICTURE_CELLS) r]]] "\n"] {
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $escaped] eq "NULL"} {
        puts "picture: no instance $name"
        exit 1
    }
    gui::highlight_inst $escaped 0
    incr marked
}
puts "picture: $marked new cells marked"

set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1400 $::env(PICTURE_FILE)

# A close view of the hclk corner, where most new cells sit
set zoom [list 160 10 250 170]
save_image -area $zoom -width 1000 $::env(PICTURE_ZOOM)
exit
