# CORNERS
# Setup is repaired at SS and hold at FF with one session holding both. The
# macros ship one view, which serves both corners.
proc read_corners {} {
    global platform_dir dont_use_cells
    source $platform_dir/liberty_suppressions.tcl
    define_corners ss ff
    foreach {corner suffix} {ss SS ff FF} {
        # Each library is named once, because the kit also links the RVT FF
        # library under a second release name.
        foreach vt {LVT RVT SLVT} {
            foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
                read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release
            }
        }
        foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
}
