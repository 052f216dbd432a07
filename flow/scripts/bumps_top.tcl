# SUPPLY BUMPS
# The chip's bumps stand on a 50 um grid on each rail. Both rails share the
# columns, and the rows alternate between them 25 um apart, so that each
# end of the strip and its whole height have bumps of both rails. The
# pattern is centred on the die, each bump's centre at least 7.5 um inside
# it. A bump lands on the M9 strap of its net that lies nearest its centre
# under its 16 um pad, and feeds that strap at one point. The lines printed
# are the [power] sources of the sign-off configuration.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set pitch 50.0
set row_pitch [expr {$pitch / 2}]
set pad 16.0
set inset 7.5

# COLUMNS AND ROWS
set columns [expr {int(floor(($width - 2 * $inset) / $pitch)) + 1}]
set rows [expr {int(floor(($height - 2 * $inset) / $row_pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $row_pitch) / 2}]
puts [format "# %d columns from x = %.2f um, %d rows from y = %.2f um, on a %.2f x %.2f um die" \
    $columns $first_x $rows $first_y $width $height]

foreach net {VDD VSS} phase {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {double([$box xCenter]) / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $pitch}]
        set strap ""
        foreach candidate $straps {
            if {abs([lindex $candidate 0] - $x) <= $pad / 2 && ($strap eq "" ||
                abs([lindex $candidate 0] - $x) < abs([lindex $strap 0] - $x))} {
                set strap $candidate
            }
        }
        if {$strap eq ""} {
            puts "ERROR: no $net strap under the bump at x = $x um"
            exit 1
        }
        lassign $strap strap_x low high
        for {set row $phase} {$row < $rows} {incr row 2} {
            set y [expr {$first_y + $row * $row_pitch}]
            if {$y < $low + 0.5 || $y > $high - 0.5} {
                puts "ERROR: the $net strap at x = $strap_x um does not reach y = $y um"
                exit 1
            }
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
    }
    puts "sources.$net = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
}
