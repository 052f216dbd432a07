# SUPPLY BUMPS
# The chip's bumps sit on a 50 um grid on each rail, VSS offset by half a
# step in both directions from VDD. A bump lands on the M9 strap of its net
# that lies nearest its centre under its 16 um pad, and feeds that strap at
# one point. The lines printed are the [power] sources of the sign-off
# configuration.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0

foreach {net shift} {VDD 0.0 VSS 25.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {double([$box xCenter]) / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    set straps [lsort -real -index 0 $straps]
    set points {}
    set first [expr {[lindex $straps 0 0] + $shift}]
    for {set x $first} {$x < [$die xMax] / $dbu} {set x [expr {$x + $pitch}]} {
        set strap ""
        foreach candidate $straps {
            if {abs([lindex $candidate 0] - $x) <= $pad / 2 && ($strap eq "" ||
                abs([lindex $candidate 0] - $x) < abs([lindex $strap 0] - $x))} {
                set strap $candidate
            }
        }
        if {$strap eq ""} {
            continue
        }
        lassign $strap strap_x low high
        for {set y [expr {$pitch / 2 - 12.5 + $shift}]} {$y < $high} {set y [expr {$y + $pitch}]} {
            if {$y > $low + 0.5 && $y < $high - 0.5} {
                lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
            }
        }
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
