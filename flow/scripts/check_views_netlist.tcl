# NETLIST, SPEF AND ONE MODE'S CONSTRAINTS OF A LEVEL, READ BACK
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_libraries slow
set views $::env(VIEWS)
set level $::env(LEVEL)
read_verilog $views/$level.v
link_design $level

# Every net, pin and port that the SPEF names must be in the netlist.
proc spef_name {names token} {
    if {[dict exists $names $token]} {
        set token [dict get $names $token]
    }
    string map {\\ {}} $token
}
set spef [open $views/$level.spef]
set names {}
set missing {}
set nets 0
while {[gets $spef line] >= 0} {
    switch -glob -- $line {
        {\*D_NET *} {
            set net [spef_name $names [lindex $line 1]]
            if {[get_nets -quiet $net] eq "" && [get_ports -quiet $net] eq ""} {
                lappend missing "net $net"
            }
            incr nets
        }
        {\*I *} {
            lassign [split [lindex $line 1] :] index pin
            set instance [spef_name $names $index]
            if {[get_pins -quiet $instance/$pin] eq ""} {
                lappend missing "pin $instance/$pin"
            }
        }
        {\*P *} {
            set port [spef_name $names [lindex $line 1]]
            if {[get_ports -quiet $port] eq ""} {
                lappend missing "port $port"
            }
        }
        {\*[0-9]* *} {
            if {$nets == 0} {
                dict set names [lindex $line 0] [lindex $line 1]
            }
        }
    }
}
close $spef
foreach name [lrange $missing 0 19] {
    puts "FAIL: the SPEF names $name, which the netlist lacks"
}
if {[llength $missing] > 0} {
    error "[llength $missing] SPEF names not in the netlist"
}
if {$nets == 0} {
    error "the SPEF has no nets"
}
puts "$nets SPEF nets, all in the netlist"

# Every driver that has a load must be annotated.
read_spef $views/$level.spef
with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
set loaded {}
set unannotated 0
set reported 0
set listed 0
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr reported $count
        set listed 1
        continue
    }
    if {![string match " *" $line] || !$listed} {
        set listed 0
        continue
    }
    set name [string trim $line]
    incr unannotated
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports $name]
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend loaded $name
    }
}
foreach name [lrange $loaded 0 19] {
    puts "FAIL: $name drives a load and has no parasitics"
}
if {[llength $loaded] > 0} {
    error "[llength $loaded] loaded drivers without parasitics"
}
if {$unannotated != $reported} {
    error "read $unannotated of the $reported drivers reported without parasitics"
}
puts "$unannotated drivers without parasitics, none of them with a load"

# The resolved constraints must time the same worst paths as the mode's own
# files did on the database.
read_sdc $views/${level}_$::env(MODE).sdc
read_spef $views/$level.spef
if {[llength [all_clocks]] == 0} {
    error "${level}_$::env(MODE).sdc defines no clock"
}
with_output_to_variable report {
    report_checks -path_delay min_max -group_path_count 20 -format end -digits 2
}
set expected_file [open $::env(PATHS)]
set expected [read $expected_file]
close $expected_file
if {$report ne $expected} {
    puts "FAIL: ${level}_$::env(MODE).sdc times other paths than the mode's constraints"
    puts "From the resolved file:\n$report"
    puts "From the mode's constraints:\n$expected"
    error "resolved constraints differ"
}
puts "PASS: $level netlist, SPEF and $::env(MODE) constraints"
