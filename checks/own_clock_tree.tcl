# CLOCK INSERTION AND SKEW
# Insertion is the clock's arrival at each sink from its port, without the
# timing derates, so that it is the tree's own delay at this corner. Skew is
# the spread of insertion over every sink of the clock, across both levels.
source $::env(FRA_ROOT)/checks/own_flat_load.tcl
unset_timing_derate
set failures 0

# Limits in ps, insertion and skew
set limits {core_clk {595.0 100.0}}
foreach lane {0 1 2 3 4 5 6 7} {
    dict set limits phy_clk$lane {350.0 80.0}
}

# Bank clock pins are sinks of core_clk too, though not registers.
set bank_pins {}
foreach bank [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
    foreach name {rclk wclk} {
        lappend bank_pins [get_pins [get_full_name $bank]/$name]
    }
}
if {[llength $bank_pins] != 16} {
    puts "FAIL: [llength $bank_pins] bank clock pins found, not 16"
    incr failures
}

puts [format "%-9s %-7s %6s %10s %10s %10s  %s" clock corner sinks "least ps" "most ps" "skew ps" "latest sink"]
dict for {clock limit} $limits {
    lassign $limit most_allowed skew_allowed
    set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
    if {$clock eq "core_clk"} {
        set sinks [concat $sinks $bank_pins]
    }
    if {![llength $sinks]} {
        puts "FAIL: $clock reaches no register"
        incr failures
        continue
    }
    set least ""
    set most ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL: no arrival of $clock at [get_full_name $pin]"
            incr failures
            continue
        }
        if {$least eq "" || $arrival < $least} {
            set least $arrival
        }
        if {$most eq "" || $arrival > $most} {
            set most $arrival
            set latest [get_full_name $pin]
        }
    }
    set skew [expr {$most - $least}]
    puts [format "%-9s %-7s %6d %10.1f %10.1f %10.1f  %s" $clock $corner [llength $sinks] $least $most $skew $latest]
    if {$most > $most_allowed} {
        puts [format "FAIL: %s insertion %.1f ps at %s is over %.0f ps" $clock $most $corner $most_allowed]
        incr failures
    }
    if {$skew > $skew_allowed} {
        puts [format "FAIL: %s skew %.1f ps at %s is over %.0f ps" $clock $skew $corner $skew_allowed]
        incr failures
    }
}

if {$failures} {
    puts "FAIL: clock insertion and skew at $corner, $failures failures"
    exit 1
}
puts "PASS: clock insertion and skew at $corner"
