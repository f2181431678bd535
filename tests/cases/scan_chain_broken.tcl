# =============================================================================
# scan_chain_broken.tcl   Stitched layout with one scan link cut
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

# Last flop of chain 5, behind any buffers on the port net
set net [[$block findBTerm {scan_out[5]}] getNet]
while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "scan_chain_broken: scan_out\[5\] has no driver"
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
        break
    }
    set net [[$driver findITerm A] getNet]
}

# Its SI is left open, which cuts the chain one flop from the port
puts "scan_chain_broken: SI of [$driver getName] cut"
[$driver findITerm SI] disconnect

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
