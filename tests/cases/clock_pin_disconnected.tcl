# =============================================================================
# clock_pin_disconnected.tcl   Layout with one register clock pin left open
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

# The first scan flop in the database loses its clock
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm CLK]
        puts "clock pin left open: [$inst getName]/CLK"
        $iterm disconnect
        break
    }
}

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
