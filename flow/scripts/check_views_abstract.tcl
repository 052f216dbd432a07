# LEF AND LIBERTY OF A LEVEL, READ BACK
# Every Liberty corner must have exactly the LEF's signal pins, each in the
# same direction.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS)/$::env(LEVEL).lef
set master [[ord::get_db] findMaster $::env(LEVEL)]
if {$master eq "NULL"} {
    error "$::env(LEVEL).lef has no macro $::env(LEVEL)"
}
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [list [$term getName] [string tolower [$term getIoType]]]
    }
}
set lef_pins [lsort $lef_pins]
if {[llength $lef_pins] == 0} {
    error "$::env(LEVEL).lef has no signal pins"
}

set failures 0
foreach corner $::env(CORNERS) {
    set library $::env(VIEWS)/$::env(LEVEL)_$corner.lib
    read_liberty $library
    set cell [get_lib_cells -quiet $::env(LEVEL)_$corner/$::env(LEVEL)]
    if {$cell eq ""} {
        puts "FAIL: [file tail $library] has no cell $::env(LEVEL)"
        incr failures
        continue
    }
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
        list [get_name $pin] [get_property $pin direction]
    }]]
    foreach pin $lef_pins {
        if {$pin ni $lib_pins} {
            puts "FAIL: [file tail $library] lacks LEF pin $pin"
            incr failures
        }
    }
    foreach pin $lib_pins {
        if {$pin ni $lef_pins} {
            puts "FAIL: [file tail $library] has pin $pin, which the LEF lacks"
            incr failures
        }
    }
    puts "[file tail $library]: [llength $lib_pins] pins, [llength $lef_pins] in the LEF"
}
if {$failures > 0} {
    error "$failures pin mismatches between LEF and Liberty"
}
puts "PASS: $::env(LEVEL) LEF and Liberty at $::env(CORNERS) agree on [llength $lef_pins] pins"
