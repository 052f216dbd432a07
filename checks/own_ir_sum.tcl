# IR DROP ACROSS THE LEVELS
# A partition cell sees the top's drop to the partition's pins plus the
# partition's own drop inside, so the two add for each rail. Each level's
# share (1.0% partition, 2.0% top) is judged by its own sign-off run, and
# this sum is held to the 3% of the specification.
package require json

proc drops {path} {
    if {![file readable $path]} {
        puts "FAIL: missing input $path"
        exit 1
    }
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream
    if {![dict exists $report checks ir items]} {
        puts "FAIL: $path has no IR drop results"
        exit 1
    }
    set found {}
    foreach item [dict get $report checks ir items] {
        set name [dict get $item name]
        if {![regexp {^drop/(.+)$} $name -> rail]} {
            continue
        }
        if {![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> percent]} {
            puts "FAIL: $path: cannot read the drop of $rail from '[dict get $item text]'"
            exit 1
        }
        dict set found $rail $percent
    }
    if {![dict size $found]} {
        puts "FAIL: $path gives no drop for any rail"
        exit 1
    }
    return $found
}

set partition [drops $env(PHY_REPORT)]
set top [drops $env(TOP_REPORT)]
set failures 0
puts [format "%-8s %12s %12s %10s" rail "partition %" "top %" "sum %"]
foreach rail [lsort -unique [concat [dict keys $partition] [dict keys $top]]] {
    if {![dict exists $partition $rail] || ![dict exists $top $rail]} {
        puts "FAIL: rail $rail is measured at one level only"
        incr failures
        continue
    }
    set inside [dict get $partition $rail]
    set outside [dict get $top $rail]
    set sum [expr {$inside + $outside}]
    puts [format "%-8s %7.3f/1.0 %7.3f/2.0 %6.3f/3.0" $rail $inside $outside $sum]
    if {$sum > 3.0} {
        puts [format "FAIL: the drop on %s is %.3f%% over both levels, over 3%%" $rail $sum]
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "PASS: IR drop over both levels"
