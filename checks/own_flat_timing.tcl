# FLAT TIMING
# Setup and hold of the whole design at one corner in one mode, with every
# path through the partitions timed on their own cells and wires.
source $::env(FRA_ROOT)/checks/own_flat_load.tcl
set failures 0

# Registers inside every partition, so that none is a black box
set registers [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
foreach partition $partitions {
    set name [get_full_name $partition]/
    set inside 0
    foreach register $registers {
        if {[string equal -length [string length $name] $name $register]} {
            incr inside
        }
    }
    if {$inside == 0} {
        puts "FAIL: no timed register inside $name"
        incr failures
    }
}

# SLACK BY CLOCK
puts [format "%-10s %10s %10s %7s %10s %10s %7s" clock "setup ps" "TNS ps" failing "hold ps" "THS ps" failing]
set groups [lmap clock [all_clocks] {get_name $clock}]
foreach group $groups {
    set row [list $group]
    foreach side {max min} {
        set worst [find_timing_paths -path_delay $side -path_group $group -group_path_count 1]
        set failing [find_timing_paths -path_delay $side -path_group $group -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path_end $failing {
            set total [expr {$total + [$path_end slack]}]
        }
        if {[llength $worst]} {
            lappend row [format %.1f [expr {[[lindex $worst 0] slack] * 1e12}]]
        } else {
            lappend row -
        }
        lappend row [format %.1f [expr {$total * 1e12}]] [llength $failing]
    }
    puts [format "%-10s %10s %10s %7s %10s %10s %7s" {*}$row]
}

# ALL ENDPOINTS
# Bounded crossings and resets fall in groups of their own, so the whole
# design is judged here and the worst failing paths are listed.
foreach side {max min} check {setup hold} {
    set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        puts "FAIL: no $check path is timed"
        incr failures
        continue
    }
    set least [expr {[[lindex $worst 0] slack] * 1e12}]
    puts [format "%s %s %s: worst %.1f ps, %d failing endpoints" $corner $mode $check $least [llength $failing]]
    foreach path_end [lrange $failing 0 9] {
        puts [format "  %8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] \
            [get_full_name [sta::path_end_property $path_end startpoint]] \
            [get_full_name [sta::path_end_property $path_end endpoint]]]
    }
    if {[llength $failing]} {
        puts "FAIL: $check at $corner in $mode misses at [llength $failing] endpoints"
        incr failures
    }
}

if {$failures} {
    puts "FAIL: flat timing at $corner in $mode, $failures failures"
    exit 1
}
puts "PASS: flat timing at $corner in $mode"
