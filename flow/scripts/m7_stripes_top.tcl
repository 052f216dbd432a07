# M7 TRACKS FOR THE CHIP
# A third of M7 over the block is the chip's, for its port-to-port routes.
# Routing blockages on M7 hold stripes over the full height, placed once
# the supply grid stands, in the gaps between its stacks, whose pads reach
# M7: a stripe of the given width in each 5.4 um of the strap pitch where
# the gap allows it, widened step by step until the stripes take a third of
# the width. Over the banks the stacks leave no gap. The top's abstract
# leaves these stripes open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

# The flow also reads the routing layers before the grid is built; the
# stripes wait for the grid. Stripes from an earlier pass stay as they are.
set placed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        incr placed
    }
}
set supply [$block findNet VDD]
set grid [expr {$supply ne "NULL" && [llength [$supply getSWires]] > 0}]
if {$placed == 0 && $grid} {
    # x ranges that the supply grid takes on M7, with a spacing margin
    set margin [expr {round(0.1 * $dbu)}]
    set taken {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set on_m7 0
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set on_m7 [expr {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"}]
                } else {
                    set on_m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
                }
                if {$on_m7} {
                    lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
                }
            }
        }
    }

    # Free x ranges across the die
    set free {}
    set from [$die xMin]
    foreach range [lsort -integer -index 0 $taken] {
        lassign $range low high
        if {$low > $from} {
            lappend free [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < [$die xMax]} {
        lappend free [list $from [$die xMax]]
    }

    # Stripes: in each period, the widest free piece takes one of at most
    # the given width, centred in it
    set pitch [expr {round(5.4 * $dbu)}]
    set least [expr {round(0.6 * $dbu)}]
    set goal [expr {([$die xMax] - [$die xMin]) / 3.0}]
    for {set width 1.8} {$width <= 3.61} {set width [expr {$width + 0.2}]} {
        set limit [expr {round($width * $dbu)}]
        set stripes {}
        set total 0
        for {set start [$die xMin]} {$start < [$die xMax]} {incr start $pitch} {
            set end [expr {$start + $pitch}]
            set best {}
            foreach range $free {
                lassign $range low high
                set low [expr {max($low, $start)}]
                set high [expr {min($high, $end)}]
                if {$high - $low >= $least && ($best eq "" || $high - $low > [lindex $best 1] - [lindex $best 0])} {
                    set best [list $low $high]
                }
            }
            if {$best eq ""} {
                continue
            }
            lassign $best low high
            set size [expr {min($high - $low, $limit)}]
            set low [expr {($low + $high - $size) / 2}]
            lappend stripes [list $low [expr {$low + $size}]]
            incr total $size
        }
        if {$total >= $goal} {
            break
        }
    }
    foreach stripe $stripes {
        lassign $stripe low high
        odb::dbObstruction_create $block $m7 $low [$die yMin] $high [$die yMax]
    }
    puts [format "M7 stripes: %d stripes of up to %.1f um kept for the chip, %.1f%% of the width" \
        [llength $stripes] $width [expr {100.0 * $total / ([$die xMax] - [$die xMin])}]]
}
