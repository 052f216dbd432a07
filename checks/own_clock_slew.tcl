# CLOCK SLEW
# Where the constraints limit the slew on clock paths
# (set_max_transition -clock_path), the slew is read at every pin of each
# such clock's tree, buffers, gates and muxes included, down to the clock
# pins of registers and macros.
set clock_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
    global clock_limits
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        foreach clock [lindex $args end] {
            set name [get_name $clock]
            if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
                dict set clock_limits $name $value
            }
        }
    }
    real_set_max_transition {*}$args
}
source $::env(FRA_ROOT)/checks/own_flat_load.tcl

if {![dict size $clock_limits]} {
    puts "$corner $mode: the constraints set no slew limit on clock paths"
    puts "PASS: clock slew at $corner in $mode"
    exit 0
}

# Register and macro clock pins end the walk.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
foreach bank [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
    foreach name {rclk wclk} {
        dict set sinks [get_full_name $bank]/$name 1
    }
}

set failures 0
puts [format "%-9s %-7s %-6s %7s %9s %9s  %s" clock corner mode pins "limit ps" "worst ps" "worst pin"]
dict for {name limit} $clock_limits {
    set clock [get_clocks $name]
    set pending [get_full_name [lindex [$clock sources] 0]]
    set seen {}
    set worst 0.0
    set worst_pin ""
    set over 0
    set measured 0
    while {[llength $pending]} {
        set pin_name [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $pin_name]} {
            continue
        }
        dict set seen $pin_name 1
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [get_ports $pin_name]
        }
        # A partition's pin joins the top's net to the net inside.
        set port [get_property $pin is_port]
        if {!$port && [get_property [get_cells -of_objects $pin] is_hierarchical]} {
            set inside [[$pin term] net]
            foreach load [get_pins -quiet -of_objects $inside -filter "direction == input"] {
                lappend pending [get_full_name $load]
            }
            continue
        }
        if {$name ni [lmap arrived [get_property $pin clocks] {get_name $arrived}]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "FAIL: no slew at $pin_name"
            incr failures
            continue
        }
        incr measured
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 10} {
                puts [format "over: %s %.1f ps" $pin_name $slew]
            }
        }
        if {[dict exists $sinks $pin_name]} {
            continue
        }

        # Loads of a driving pin, outputs of a loaded cell
        set direction [get_property $pin direction]
        if {$direction eq "output" || ($port && $direction eq "input")} {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    lappend pending [get_full_name $load]
                }
            }
        } else {
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend pending [get_full_name $output]
            }
        }
    }
    puts [format "%-9s %-7s %-6s %7d %9.1f %9.1f  %s" $name $corner $mode $measured $limit $worst $worst_pin]
    if {$over} {
        puts [format "FAIL: %s has %d clock pins over %.1f ps at %s in %s" $name $over $limit $corner $mode]
        incr failures
    }
}

if {$failures} {
    puts "FAIL: clock slew at $corner in $mode, $failures failures"
    exit 1
}
puts "PASS: clock slew at $corner in $mode"
