# =============================================================================
# picture.tcl   Picture of a layout stage from its DEF
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set stage        $::env(PICTURE_STAGE)
set results_dir  $::env(RESULTS_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $results_dir/$stage.def

# Cells, macros and signal wires, without the grid and rails that hide them
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The offscreen viewer has no size of its own, so the area and width are given
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -area $area -width $width $results_dir/$stage.png
exit
