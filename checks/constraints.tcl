# CONSTRAINTS CHECK
# Reads one SDC on a placed level and fails on any query that matches
# nothing and on any endpoint without a timing check.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
read_db $::env(DB)
read_libraries slow

set empty {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [::checked_COMMAND {*}$args]
        if {![llength $result] && "-quiet" ni $args} {
            lappend ::empty "COMMAND $args"
        }
        return $result
    }]
}
read_sdc $::env(SDC)

# Pins held constant by case analysis or ties, and pins that no clocked
# data reaches, need no check.
set unconstrained {}
set endpoints [all_registers -data_pins]
foreach port [all_outputs] {
    lappend endpoints [sta::get_port_pin_error pin [get_full_name $port]]
}
foreach pin $endpoints {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    set slack [get_property $pin slack_max]
    set arrival [get_property $pin arrival_max_rise]
    if {($slack eq "INF" || $slack eq "-INF") && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend unconstrained [get_full_name $pin]
    }
}

foreach query $empty {
    puts "FAIL: $query matches nothing"
}
foreach pin [lrange $unconstrained 0 19] {
    puts "FAIL: $pin has no timing check"
}
puts [format "%s: %d queries match nothing, %d endpoints unconstrained" \
    [file tail $::env(SDC)] [llength $empty] [llength $unconstrained]]
if {[llength $empty] || [llength $unconstrained]} {
    exit 1
}
