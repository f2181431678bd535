# =============================================================================
# views.tcl   Kit views of one corner and the routed layout
# =============================================================================

# The cell libraries of the four flavours at one corner (SS, TT or FF), then
# the macros, whose typical view serves every corner. The sequential
# libraries may come from another folder.
proc corner_liberty_files {platform_dir tag {seq_dir ""}} {
    set lib_dir $platform_dir/lib/NLDM
    if {$seq_dir eq ""} {
        set seq_dir $lib_dir
    }
    set files {}
    foreach flavor {RVT LVT SLVT SRAM} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
            $seq_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

# A routed DEF with the kit's LEF views
proc read_layout_def {platform_dir def_file} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach suffix {R L SL SRAM} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $def_file
}
