# CELL LIBRARIES
# The kit links some files under a second date, so links are resolved and each
# library is read once. The macros ship one view, which serves every corner.
proc corner_libraries {suffix} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*] {
                if {[file type $file] eq "link"} {
                    set file [file join $lib_dir [file readlink $file]]
                }
                lappend files $file
            }
        }
    }
    set files [lsort -unique $files]
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
