# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction in
# the flow would price every via at zero and put the clock leaves up to
# 170 ps early against sign-off. The kit's values for the estimates
# (setRC.tcl, in kilohms) are given to the cut layers here, in ohms.
set rc_path $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rc_file [open $rc_path]
set vias 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    error "via resistance: no via values found in $rc_path"
}
