# Standard cells of one corner in three thresholds, then the macros' views
proc library_files {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set kit [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_211120.lib.gz
        }
    }
    if {[info exists ::env(MACRO_VIEWS)]} {
        lappend files {*}[dict get $::env(MACRO_VIEWS) $corner]
    }
    return $files
}

proc read_libraries {corner} {
    foreach file [library_files $corner] {
        read_liberty $file
    }
}
